"""Area that an ECO added and removed, by kind of cell, from the start and
final DEF of a revision."""
import argparse
import re
from collections import defaultdict

BUDGET_UM2 = 18475.0      # what the strip revision had left under 48%

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SKIPPED = re.compile(r"__(fill_\d+|tapvpwrvgnd_\d+|decap_\d+)$")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def read_components(path):
    components = {}
    inside = False
    pending = None
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = COMPONENT.match(line)
        if match:
            pending = [match.group(1), match.group(2), match.group(3)]
        elif pending:
            pending[2] += line
        if pending and pending[2].rstrip().endswith(";"):
            name, master, rest = pending
            place = PLACEMENT.search(rest)
            components[name] = (master, place.groups()[1:] if place else None)
            pending = None
    return components


def kind(name, master):
    if "__sdlclkp" in master:
        return "clock gates"
    if re.search(r"__s?df", master):
        return "flops"
    if name.startswith(("clock_skew", "clock_mask", "clock_copy")):
        return "clock buffers"
    if name.startswith("hold") or re.search(r"__(dlygate|clkdlybuf)", master):
        return "hold buffers"
    if "__diode" in master:
        return "antenna diodes"
    if name.startswith("mask_eco_far_") or not name.startswith("mask_eco_"):
        return "repeaters"
    return "gates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="final_def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    start = read_components(args.start_def)
    final = read_components(args.final_def)

    added = defaultdict(lambda: [0, 0.0])
    for name, (master, _) in final.items():
        if name in start or SKIPPED.search(master):
            continue
        entry = added[kind(name, master)]
        entry[0] += 1
        entry[1] += sizes[master]
    removed = [0, 0.0]
    resized = [0, 0.0]
    changed = []
    for name, (master, place) in start.items():
        if SKIPPED.search(master):
            continue
        if name not in final:
            removed[0] += 1
            removed[1] += sizes[master]
            changed.append(f"{name} removed")
        elif final[name][0] != master:
            resized[0] += 1
            resized[1] += sizes[final[name][0]] - sizes[master]
            changed.append(f"{name} resized from {master} to {final[name][0]}")
        elif final[name][1] != place:
            changed.append(f"{name} moved")

    with open(f"{args.build}/released_changed.txt", "w") as out:
        for line in sorted(changed):
            out.write(line + "\n")

    total = sum(area for _, area in added.values())
    print(f"{'kind':16} {'cells':>6} {'area um2':>10}")
    for name in ("flops", "gates", "clock gates", "repeaters", "hold buffers", "clock buffers", "antenna diodes"):
        count, area = added.get(name, (0, 0.0))
        print(f"{name:16} {count:6d} {area:10.1f}")
    print(f"{'added':16} {sum(count for count, _ in added.values()):6d} {total:10.1f}")
    print(f"{'removed':16} {removed[0]:6d} {removed[1]:10.1f}")
    print(f"{'released resized':16} {resized[0]:6d} {resized[1]:10.1f}")
    net = total - removed[1] + resized[1]
    print(f"{'net':16} {'':6} {net:10.1f}  ({100 * net / BUDGET_UM2:.0f}% of the {BUDGET_UM2:.0f} um2 left under 48% in the strip revision)")
    print(f"released cells removed, resized or moved: {len(changed)} (listed in {args.build}/released_changed.txt)")


if __name__ == "__main__":
    main()
