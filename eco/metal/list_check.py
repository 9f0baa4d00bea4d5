"""Holds the netlist difference between two layouts to a connection list."""
import argparse
import re
import sys
from pathlib import Path

DRIVER_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO"}


def read_connections(def_path):
    """Maps every (instance, pin) of the DEF's signal nets to its net."""
    text = Path(def_path).read_text()
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    connections = {}
    for statement in re.split(r"\n\s*-\s+", nets)[1:]:
        name, rest = statement.split(None, 1) if " " in statement.strip() else (statement.strip(), "")
        head = re.split(r"\s\+\s", rest, maxsplit=1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            connections[(instance.replace("\\", ""), pin)] = name.replace("\\", "")
    return connections


def read_list(list_path):
    rows = []
    for number, line in enumerate(Path(list_path).read_text().splitlines(), 1):
        if re.match(r"\s*(#|$)", line):
            continue
        fields = line.split()
        if len(fields) < 5:
            sys.exit(f"FAIL list: line {number} has no reason: {line}")
        rows.append(tuple(fields[:4]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout the list is applied to")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
    parser.add_argument("--list", required=True, help="connection list")
    args = parser.parse_args()

    start = read_connections(args.start)
    final = read_connections(args.def_file)
    rows = read_list(args.list)
    listed = {(instance, pin): (before, after) for instance, pin, before, after in rows}
    faults = []
    if len(listed) != len(rows):
        faults.append("a pin is listed twice")

    changed = {}
    for key in set(start) | set(final):
        before, after = start.get(key, "-"), final.get(key, "-")
        if before != after:
            changed[key] = (before, after)
    for key, (before, after) in sorted(changed.items()):
        if key not in listed:
            faults.append(f"{key[0]}/{key[1]} moved from {before} to {after}, which the list does not say")
        elif listed[key] != (before, after):
            faults.append(f"{key[0]}/{key[1]} moved from {before} to {after}, the list says {listed[key][0]} to {listed[key][1]}")
    for key, (before, after) in sorted(listed.items()):
        if key not in changed:
            faults.append(f"{key[0]}/{key[1]} is listed from {before} to {after}, and the layout did not change it")

    # Every net that the list names after the change has one driver and
    # reaches no port.
    pins_of = {}
    for (instance, pin), net in final.items():
        pins_of.setdefault(net, []).append((instance, pin))
    targets = sorted({after for _before, after in listed.values()})
    for net in targets:
        drivers = [f"{instance}/{pin}" for instance, pin in pins_of.get(net, []) if pin in DRIVER_PINS]
        if any(instance == "PIN" for instance, _pin in pins_of.get(net, [])):
            faults.append(f"net {net} reaches a port")
        if len(drivers) != 1:
            faults.append(f"net {net} has {len(drivers)} drivers: {', '.join(drivers) or 'none'}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(rows)} rows, {len(changed)} pins changed, {len(targets)} nets checked for one driver")
    print("FAIL connection list" if faults else "pass connection list")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
