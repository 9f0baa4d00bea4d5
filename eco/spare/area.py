import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from manifest import mask_area, read_layout

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import Layout, read_lef_sizes, utilization  # noqa: E402

LIMIT = 48.0    # percent of the core, the strip revision's target
SPARE = re.compile(r"^spare_\d+_")
SPARE_CLOCK = re.compile(r"^spare_\d+_clock")


def family(master):
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))


def main():
    parser = argparse.ArgumentParser(description="Area that the spare ECO added, removed and sized in place, against the utilization target.")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="final_def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    areas = mask_area.read_sizes(args.lef)
    _units, start = read_layout(args.start_def)
    _units, final = read_layout(args.final_def)
    missing = sorted({entry[0] for entry in list(start.values()) + list(final.values())} - set(areas))
    if missing:
        sys.exit(f"no size for {', '.join(missing)}")

    # ADDED CELLS
    kinds = defaultdict(lambda: [0, 0.0])
    for name, (master, *_place) in final.items():
        if name in start or mask_area.SKIPPED.search(master):
            continue
        if SPARE_CLOCK.match(name):
            kind = "spare clock buffers"
        elif SPARE.match(name):
            kind = "spare cells"
        else:
            kind = f"added {family(master)}"
        kinds[kind][0] += 1
        kinds[kind][1] += areas[master]

    # RELEASED CELLS
    removed = [0, 0.0]
    resized = [0, 0.0]
    moved = []
    for name, (master, *place) in start.items():
        if mask_area.SKIPPED.search(master):
            continue
        if name not in final:
            removed[0] += 1
            removed[1] += areas[master]
        elif final[name][1:] != tuple(place):
            moved.append(f"{name} from {' '.join(map(str, place))} to {' '.join(map(str, final[name][1:]))}")
        elif final[name][0] != master:
            resized[0] += 1
            resized[1] += areas[final[name][0]] - areas[master]

    # UTILIZATION
    sizes = read_lef_sizes(args.lef)
    shares = []
    for path, components in ((args.start_def, start), (args.final_def, final)):
        layout = Layout(path)
        if len(layout.components) != len(components):
            sys.exit(f"{path}: {len(layout.components)} of {len(components)} components read for the utilization")
        shares.append(utilization(layout, sizes))
    (before, used_before, core_before, _), (after, used_after, core_after, _) = shares
    room = LIMIT / 100 * core_before - used_before

    spare_area = sum(kinds[kind][1] for kind in ("spare cells", "spare clock buffers"))
    other_area = sum(area for kind, (_count, area) in kinds.items() if kind.startswith("added "))
    needed = spare_area + other_area - removed[1] - room
    recovered = -resized[1]

    print(f"{'kind':28} {'cells':>6} {'area um2':>10}")
    for kind in ["spare cells", "spare clock buffers"] + sorted(kind for kind in kinds if kind.startswith("added ")):
        count, area = kinds.get(kind, (0, 0.0))
        print(f"{kind:28} {count:6d} {area:10.1f}")
    print(f"{'removed':28} {removed[0]:6d} {-removed[1]:10.1f}")
    print(f"{'resized in place':28} {resized[0]:6d} {resized[1]:10.1f}")
    print(f"{'net':28} {'':6} {spare_area + other_area - removed[1] + resized[1]:10.1f}")
    print()
    print(f"utilization at the start  {before:.3f}% ({used_before:.1f} of {core_before:.1f} um2), {room:.1f} um2 left under {LIMIT:.0f}%")
    print(f"utilization at the end    {after:.3f}% ({used_after:.1f} of {core_after:.1f} um2)")
    print(f"sizing had to recover     {max(needed, 0.0):10.1f} um2 (spares, their buffers and other added cells, "
          f"less removed cells and the room left)")
    print(f"resizing recovered        {recovered:10.1f} um2 in {resized[0]} released cells")
    print()

    failed = 0
    if after > LIMIT:
        failed += 1
        print(f"FAIL utilization: {after:.3f}% of the core at the end, over {LIMIT:.0f}%")
    else:
        print(f"PASS utilization: {after:.3f}% of the core at the end, limit {LIMIT:.0f}%")
    if recovered < needed:
        failed += 1
        print(f"FAIL sizing: {recovered:.1f} um2 recovered, {needed:.1f} um2 needed")
    else:
        print(f"PASS sizing: {recovered:.1f} um2 recovered, {max(needed, 0.0):.1f} um2 needed")
    if moved:
        failed += 1
        print(f"FAIL released cells: {len(moved)} moved")
        for line in moved[:10]:
            print(f"     {line}")
    else:
        print("PASS released cells: none moved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
