"""Places the spare-cell clusters of the strip revision with the mask by the
logic that they serve, and writes eco/spare/clusters.txt."""
import argparse
import math
import re
from collections import Counter
from pathlib import Path

FLOP = re.compile(r"__(s?df|s?edf)\w*_\d+$")
REACH_UM = 480.0                # largest flop-to-cluster distance allowed
CANDIDATE_STEP = 13             # every n-th flop is a candidate place


def read_flops(def_path):
    text = Path(def_path).read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    flops = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if FLOP.search(master) and not name.startswith("spare_"):
            flops.append((name, int(match.group(3)) / units, int(match.group(4)) / units))
    if len(flops) < 10000:
        raise SystemExit(f"{def_path}: only {len(flops)} flops read")
    return flops


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def nearest_flop(flops, point):
    return min(flops, key=lambda flop: math.hypot(flop[1] - point[0], flop[2] - point[1]))[1:]


def reach(points, places):
    return [min(math.hypot(x - px, y - py) for px, py in places) for x, y in points]


def improve(points, places, fixed, candidates):
    for _ in range(4):
        moved = False
        for slot in range(fixed, len(places)):
            others = reach(points, places[:slot] + places[slot + 1:])
            best = max(min(old, math.hypot(x - places[slot][0], y - places[slot][1])) for old, (x, y) in zip(others, points))
            for px, py in candidates:
                worst = max(min(old, math.hypot(x - px, y - py)) for old, (x, y) in zip(others, points))
                if worst < best - 1.0:
                    best, places[slot], moved = worst, (px, py), True
        if not moved:
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the start layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="the final DEF of the strip revision with the mask",
                        help="what the DEF is, for the file's header")
    args = parser.parse_args()
    flops = read_flops(args.def_path)
    points = [(x, y) for _, x, y in flops]

    # ANCHORS
    # Each cluster sits on a flop of the logic it serves, so that it lands in
    # the standard-cell area.
    anchors = []
    for group in range(12):
        members = [(x, y) for name, x, y in flops if name.startswith(f"u_output.g_group[{group}].")]
        anchors.append((nearest_flop(flops, centre(members)), f"output_group_{group}"))
    link_input = [(x, y) for name, x, y in flops if name.startswith("u_input.") and "fifo_entry" in name]
    anchors.append((nearest_flop(flops, centre(link_input)), "input_stage"))
    corner_turn = [(x, y) for name, x, y in flops if name.startswith("u_corner_turn.")]
    anchors.append((nearest_flop(flops, centre(corner_turn)), "corner_turn"))
    ahb = sorted((x, y) for name, x, y in flops if name.startswith("u_ahb."))
    anchors.append((nearest_flop(flops, centre(ahb)), "ahb_slave"))

    # REACH
    # Clusters are added at the farthest flop until every flop is within
    # reach. Each added one is then moved to the candidate place that lowers
    # the largest distance most, and dropped where the others reach its flops.
    places = [place for place, _ in anchors]
    distances = reach(points, places)
    while max(distances) > REACH_UM:
        index = max(range(len(points)), key=distances.__getitem__)
        places.append(points[index])
        distances = [min(old, math.hypot(x - points[index][0], y - points[index][1])) for old, (x, y) in zip(distances, points)]
    candidates = points[::CANDIDATE_STEP]
    while True:
        improve(points, places, len(anchors), candidates)
        for slot in range(len(anchors), len(places)):
            trial = places[:slot] + places[slot + 1:]
            improve(points, trial, len(anchors), candidates)
            if max(reach(points, trial)) <= REACH_UM:
                places = trial
                break
        else:
            break
    distances = reach(points, places)

    # SERVED LOGIC
    named = dict(anchors)
    lines = []
    for place in sorted(places):
        if place in named:
            serves = named[place]
        else:
            near = Counter(name.split(".")[0] for name, x, y in flops if math.hypot(x - place[0], y - place[1]) < 150)
            serves = "channel_" + near.most_common(1)[0][0].removeprefix("u_")
        lines.append((place, serves))
    with open(args.out, "w") as out:
        out.write("# Spare-cell clusters, west to east: number, place in um, logic served.\n")
        out.write(f"# Written by eco/spare/clusters.py from {args.source};\n")
        out.write(f"# every flop is within {max(distances):.0f} um of a cluster.\n")
        for number, ((x, y), serves) in enumerate(lines):
            out.write(f"{number:02d} {x:.2f} {y:.2f} {serves}\n")
    print(f"{args.out}: {len(lines)} clusters, largest flop distance {max(distances):.0f} um")


if __name__ == "__main__":
    main()
