"""Plans the moves of flop runs between neighbouring core scan chains that
bring chains 1 to 7 within 10% of each other, and writes the new chain list
and the scan-input pins whose nets are exchanged."""
import argparse
import math
import re
from pathlib import Path

TOLERANCE = 15                  # flops a move may differ from its aim
BALANCE_AIM = 1.07              # longest over shortest, against the specification's 1.10


def read_layout(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    clocks = {}
    for statement in nets.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        for inst in re.findall(r"\(\s*(\S+)\s+CLK\s*\)", statement):
            clocks[inst.replace("\\", "")] = head.group(1)
    return places, clocks


def distance(places, first, second):
    (x1, y1), (x2, y2) = places[first], places[second]
    return math.hypot(x1 - x2, y1 - y2)


def plan_move(chains, source, target, count, places, clocks):
    """Two exchanges of successors at flops that share a leaf net move a run
    of about count flops from source to target. The shortest runs are taken,
    so that the chains change in one place, and then the shortest scan wire."""
    first, second = chains[source], chains[target]
    by_leaf = {}
    for k, name in enumerate(second[:-1]):
        by_leaf.setdefault(clocks[name], []).append(k)
    pairs = []
    for i, name in enumerate(first[:-1]):
        for k in by_leaf.get(clocks[name], []):
            cost = (distance(places, first[i], second[k + 1]) + distance(places, second[k], first[i + 1])
                    - distance(places, first[i], first[i + 1]) - distance(places, second[k], second[k + 1]))
            pairs.append((cost, i, k))
    # A run moves by (j - i) - (m - k), so second pairs are looked up by
    # their offset j - m.
    by_offset = {}
    for cost, j, m in sorted(pairs):
        by_offset.setdefault(j - m, []).append((cost, j, m))
    best = None
    for cost_one, i, k in pairs:
        for moved in range(count - TOLERANCE, count + TOLERANCE + 1):
            for cost_two, j, m in by_offset.get(moved + i - k, []):
                if j > i and m > k and (j - i) + (m - k) < 3 * count:
                    key = ((j - i) + (m - k), cost_one + cost_two, i, k, j, m)
                    if best is None or key < best:
                        best = key
                    break
    if best is None:
        raise SystemExit(f"chains: no shared-leaf pairs move {count} flops from chain {source} to {target}")
    _, cost, i, k, j, m = best
    chains[source] = first[:i + 1] + second[k + 1:m + 1] + first[j + 1:]
    chains[target] = second[:k + 1] + first[i + 1:j + 1] + second[m + 1:]
    exchanges = [(first[i + 1], second[k + 1]), (first[j + 1], second[m + 1])]
    links = [(first[i], second[k]), (first[j], second[m])]
    return exchanges, links, cost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start layout")
    parser.add_argument("--chains", required=True, help="chain list of the start layout")
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--out-exchanges", required=True)
    args = parser.parse_args()
    places, clocks = read_layout(args.def_path)

    chains = {}
    for line in Path(args.chains).read_text().splitlines():
        chain, name = line.split()
        if name not in places or name not in clocks:
            raise SystemExit(f"chains: {name} is not a placed flop with a clock")
        chains.setdefault(int(chain), []).append(name)
    core = sorted((chain for chain in chains if chain > 0),
                  key=lambda chain: -sum(places[name][1] for name in chains[chain]) / len(chains[chain]))
    before = {chain: len(chains[chain]) for chain in core}

    # MOVES
    # Chains lie in bands from north to south. The fewest neighbouring bands
    # around the longest chain that reach the aim once evened out are evened
    # out, each move passing a surplus on to the next band.
    longest = max(core, key=before.get)
    windows = []
    for first in range(len(core)):
        for last in range(first + 1, len(core)):
            window = core[first:last + 1]
            if longest not in window:
                continue
            mean = sum(before[chain] for chain in window) / len(window)
            outside = [before[chain] for chain in core if chain not in window]
            lengths = outside + [mean]
            moved = sum(abs(sum(before[chain] - mean for chain in window[:end])) for end in range(1, len(window)))
            if max(lengths) <= BALANCE_AIM * min(lengths):
                windows.append((len(window), moved, window))
    if not windows:
        raise SystemExit("chains: no band of chains can be evened out to the aim")
    window = min(windows)[2]
    mean = sum(before[chain] for chain in window) / len(window)
    exchanges = []
    for source, target in zip(window, window[1:]):
        count = round(len(chains[source]) - mean)
        if abs(count) < TOLERANCE:
            continue
        if count < 0:
            source, target, count = target, source, -count
        pins, links, cost = plan_move(chains, source, target, count, places, clocks)
        exchanges += pins
        print(f"chains: {count} flops from chain {source} to {target},"
              f" joined at {links[0][0]} / {links[0][1]} and {links[1][0]} / {links[1][1]}, {cost:+.0f} um of scan wire")

    after = {chain: len(chains[chain]) for chain in core}
    print("chains: " + ", ".join(f"{chain}: {before[chain]} -> {after[chain]}" for chain in sorted(core)))
    print(f"chains: longest over shortest {max(after.values()) / min(after.values()):.3f}, {2 * len(exchanges)} scan inputs rewired")
    with open(args.out_chains, "w") as out:
        for chain in sorted(chains):
            for name in chains[chain]:
                out.write(f"{chain} {name}\n")
    with open(args.out_exchanges, "w") as out:
        for first, second in exchanges:
            out.write(f"{first} {second}\n")


if __name__ == "__main__":
    main()
