#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A fast view written with the slow corner loaded as well shows nearly the
# slow clock-to-output. Between sky130's ss and ff corners the true figure
# falls to under half.
FAST_SHARE = 0.75


def top_ports(netlist, top):
    """Every bit of the top module's ports, in the written netlist."""
    text = Path(netlist).read_text()
    found = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise ValueError(f"{netlist}: no module {top}")
    ports = set()
    for _direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", found[1], re.M):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            else:
                ports.add(name)
    return ports


def group_text(text, start):
    """The text of the brace group that opens at or after start."""
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start:at + 1]
    raise ValueError("unbalanced braces")


def liberty_pins(path):
    """Signal pins of a Liberty cell, with buses given only by their type."""
    text = Path(path).read_text()
    pins = set()
    for names in re.findall(r"\bpin\s*\(\s*([^)]*)\)", text):
        pins.update(name.strip().strip('"') for name in names.split(","))
    widths = {name: (int(start), int(end)) for name, start, end in re.findall(
        r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)', text)}
    for bus, kind in re.findall(r'\bbus\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', text):
        start, end = widths[kind]
        if not any(pin.startswith(bus + "[") for pin in pins):
            pins.update(f"{bus}[{bit}]" for bit in range(min(start, end), max(start, end) + 1))
    return pins


def lef_pins(path, top):
    text = Path(path).read_text()
    found = re.search(rf"^\s*MACRO\s+{re.escape(top)}\b(.*?)^\s*END\s+{re.escape(top)}\b", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no macro {top}")
    return set(re.findall(r"^\s*PIN\s+(\S+)", found[1], re.M))


def clock_to_output(path, pin):
    """The latest edge-to-output delay of the pin, at the least slew and load."""
    text = Path(path).read_text()
    found = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)', text)
    if not found:
        raise ValueError(f"{path}: no pin {pin}")
    delays = []
    body = group_text(text, found.start())
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        arc = group_text(body, timing.start())
        if not re.search(r"timing_type\s*:\s*\"?(rising_edge|falling_edge)", arc):
            continue
        for table in re.finditer(r"\bcell_(rise|fall)\s*\([^)]*\)", arc):
            first = re.search(r'values\s*\(\s*"\s*([-0-9.eE+]+)', group_text(arc, table.start()))
            if first:
                delays.append(float(first[1]))
    if not delays:
        raise ValueError(f"{path}: pin {pin} has no clock-to-output arc")
    return max(delays)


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
    parser = argparse.ArgumentParser(description="Check a block's hand-off views against its netlist.")
    parser.add_argument("views", nargs="*", help="other views, which must exist and not be empty")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock-to-output", nargs=3, metavar=("PIN", "SLOW_LIB", "FAST_LIB"))
    args = parser.parse_args()
    report = Report()

    files = [args.netlist, *args.views, *args.liberty, *([args.lef] if args.lef else [])]
    faults = [f"{path} is missing" if not Path(path).is_file() else f"{path} is empty"
              for path in files if not Path(path).is_file() or Path(path).stat().st_size == 0]
    report.check("views_present", faults, f"{len(files)} files")
    if faults:
        return 1

    ports = top_ports(args.netlist, args.top)
    for path in args.liberty:
        lacking = sorted(ports - liberty_pins(path))
        report.check(f"liberty_pins {Path(path).name}", [f"lacks port {port}" for port in lacking],
                     f"all {len(ports)} ports")
    if args.lef:
        lacking = sorted(ports - lef_pins(args.lef, args.top))
        report.check(f"lef_pins {Path(args.lef).name}", [f"lacks port {port}" for port in lacking],
                     f"all {len(ports)} ports")

    if args.clock_to_output:
        pin, slow_path, fast_path = args.clock_to_output
        slow = clock_to_output(slow_path, pin)
        fast = clock_to_output(fast_path, pin)
        figure = f"{pin} {slow:.3f} ns in {Path(slow_path).name}, {fast:.3f} ns in {Path(fast_path).name}"
        faults = [] if fast < FAST_SHARE * slow else [f"{figure}, not under {FAST_SHARE:.0%} of the slow figure"]
        report.check("clock_to_output", faults, figure)

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
