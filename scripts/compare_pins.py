#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ("south", "north", "west", "east")


class Pins:
    def __init__(self, path):
        text = Path(path).read_text()
        self.scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        self.die = tuple(int(value) for value in
                         re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        found = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
        self.pins = {}
        for entry in found[1].split(";\n") if found else []:
            name = re.search(r"- (\S+) \+ NET", entry)
            if not name or "+ SPECIAL" in entry:
                continue
            shapes = sorted((layer, *(int(value) for value in box)) for layer, *box in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry))
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not shapes or not place:
                raise ValueError(f"{path}: pin {name[1]} has no shape or no place")
            x, y = int(place[1]), int(place[2])
            self.pins[re.sub(r"\\(.)", r"\1", name[1])] = (x, y, place[3], shapes)

    def um(self, value):
        return value / self.scale

    def edge(self, name):
        """The die edge that the pin's shapes touch."""
        x, y, _orient, shapes = self.pins[name]
        left, bottom, right, top = self.die
        low_x = min(x + shape[1] for shape in shapes)
        low_y = min(y + shape[2] for shape in shapes)
        high_x = max(x + shape[3] for shape in shapes)
        high_y = max(y + shape[4] for shape in shapes)
        touched = [edge for edge, at in zip(EDGES, (low_y == bottom, high_y == top, low_x == left, high_x == right)) if at]
        return touched[0] if len(touched) == 1 else None

    def order(self, edge):
        along = 0 if edge in ("south", "north") else 1
        return [name for name in sorted(self.pins, key=lambda name: self.pins[name][along]) if self.edge(name) == edge]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, faults, figure=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:10]:
                print(f"     {fault}")
        else:
            print(f"PASS {name}{': ' + figure if figure else ''}")


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of the strip revision's placed DEF with the base's.")
    parser.add_argument("base", help="placed DEF of the base revision")
    parser.add_argument("strip", help="placed DEF of the strip revision")
    parser.add_argument("--strip-um", type=float, required=True, help="height of the strip ceded along the south edge")
    args = parser.parse_args()

    base = Pins(args.base)
    strip = Pins(args.strip)
    report = Report()
    shift = round(args.strip_um * base.scale)

    faults = [] if base.scale == strip.scale else [f"DEF units {base.scale} and {strip.scale} differ"]
    expected = (base.die[0], base.die[1] + shift, base.die[2], base.die[3])
    if strip.die != expected:
        faults.append(f"strip die {strip.die} is not the base die {base.die} less {args.strip_um} um at the south")
    report.check("outline", faults, f"die from y {strip.um(strip.die[1]):.2f} um")

    faults = [f"{name} is missing from the strip revision" for name in sorted(set(base.pins) - set(strip.pins))]
    faults += [f"{name} is new in the strip revision" for name in sorted(set(strip.pins) - set(base.pins))]
    faults += [f"{name} is on no single edge of the base die" for name in sorted(base.pins) if base.edge(name) is None]
    report.check("ports", faults, f"{len(base.pins)} signal pins")
    common = sorted(set(base.pins) & set(strip.pins))

    faults = []
    for name in common:
        if base.edge(name) in (None, "south"):
            continue
        if strip.pins[name] != base.pins[name]:
            x, y, orient, shapes = base.pins[name]
            new_x, new_y, new_orient, new_shapes = strip.pins[name]
            faults.append(f"{name} moved from ({base.um(x):.3f}, {base.um(y):.3f}) {shapes[0][0]} {orient}"
                          f" to ({strip.um(new_x):.3f}, {strip.um(new_y):.3f}) {new_shapes[0][0]} {new_orient}")
    kept = sum(1 for name in common if base.edge(name) in ("north", "west", "east"))
    report.check("north_west_east_unmoved", faults, f"{kept} pins in place")

    faults = []
    south = [name for name in common if base.edge(name) == "south"]
    for name in south:
        x, y, orient, shapes = base.pins[name]
        new_x, new_y, new_orient, new_shapes = strip.pins[name]
        if new_x != x:
            faults.append(f"{name} x changed from {base.um(x):.3f} to {strip.um(new_x):.3f}")
        if new_y - y != shift:
            faults.append(f"{name} moved by {strip.um(new_y - y):.3f} um in y, not {args.strip_um}")
        if (new_orient, new_shapes) != (orient, shapes):
            faults.append(f"{name} changed its shape, layer or orientation")
    report.check("south_moved_north", faults, f"{len(south)} pins moved by {args.strip_um} um, x kept")

    faults = []
    for edge in EDGES:
        before = [name for name in base.order(edge) if name in strip.pins]
        after = [name for name in strip.order(edge) if name in base.pins]
        if before != after:
            at = next((index for index, (first, second) in enumerate(zip(before, after)) if first != second),
                      min(len(before), len(after)))
            faults.append(f"{edge} edge order differs from place {at}:"
                          f" {' '.join(before[at:at + 3])} against {' '.join(after[at:at + 3])}")
    report.check("pin_order", faults, ", ".join(f"{edge} {len(base.order(edge))}" for edge in EDGES))

    print(f"{report.failed} check(s) failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
