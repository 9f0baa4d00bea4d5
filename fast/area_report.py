"""Cell area of the 100 MHz grade by kind, beside release 1.3's."""
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from check_floorplan import Layout, read_lef_sizes, utilization  # noqa: E402

KINDS = [
    ("spare cells", lambda name, master: name.startswith("spare_") and "_clock" not in name),
    ("SRAM macros", lambda name, master: master.startswith("sky130_sram_")),
    ("scan flops", lambda name, master: re.search(r"__s?df", master)),
    ("clock gates", lambda name, master: re.search(r"__s?dlclkp", master)),
    ("clock buffers and inverters", lambda name, master: re.search(r"__clk(buf|inv)_", master)),
    ("hold and delay cells", lambda name, master: re.search(r"__(dlygate|dlymetal|clkdlybuf)", master)),
    ("buffers and inverters", lambda name, master: re.search(r"__(buf|inv|bufinv)_", master)),
    ("antenna diodes", lambda name, master: re.search(r"__diode_", master)),
    ("ties", lambda name, master: re.search(r"__conb_", master)),
    ("taps", lambda name, master: re.search(r"__tapvpwrvgnd_", master)),
    ("fill and decap", lambda name, master: re.search(r"__(fill|decap)", master)),
    ("logic", lambda name, master: True),
]


def by_kind(layout, sizes):
    areas = {kind: 0.0 for kind, _ in KINDS}
    counts = {kind: 0 for kind, _ in KINDS}
    for name, (master, *_rest) in layout.components.items():
        if master not in sizes:
            raise SystemExit(f"no size for {master}")
        kind = next(kind for kind, test in KINDS if test(name, master))
        areas[kind] += math.prod(sizes[master])
        counts[kind] += 1
    return areas, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="final DEF of release 1.3")
    parser.add_argument("--def", dest="final_def", required=True, help="final DEF of the 100 MHz grade")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    reference = Layout(args.reference)
    final = Layout(args.final_def)
    reference_areas, reference_counts = by_kind(reference, sizes)
    final_areas, final_counts = by_kind(final, sizes)

    print(f"{'kind':30s} {'1.3 cells':>10s} {'1.3 um2':>12s} {'fast cells':>10s} {'fast um2':>12s} {'change um2':>12s}")
    for kind, _ in KINDS:
        print(f"{kind:30s} {reference_counts[kind]:10d} {reference_areas[kind]:12.1f} {final_counts[kind]:10d} "
              f"{final_areas[kind]:12.1f} {final_areas[kind] - reference_areas[kind]:+12.1f}")
    for label, layout in (("1.3", reference), ("fast", final)):
        share, used, core, _missing = utilization(layout, sizes)
        print(f"utilization {label}: {share:.3f}% ({used:.0f} of {core:.0f} um2, fill left out)")


if __name__ == "__main__":
    main()
