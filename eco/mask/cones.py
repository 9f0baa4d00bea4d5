"""Write the edits that carry the changed registers' fan-in cones from the
patched netlist into a released database."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "HI", "LO", "GCLK", "dout0", "dout1"}
SEQUENTIAL = re.compile(r"__(s?df[a-z]+|s?dlclkp|dlx[a-z]+|dlrtp)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
MACRO = re.compile(r"^sky130_sram_")
CLOCK_PINS = {"CLK", "CLK_N", "GATE_N"}
ASYNC_PINS = {"RESET_B", "SET_B"}
KEPT_PINS = {"SCD", "SCE"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: [nets]}), and the input ports' bits."""
    instances = {}
    inputs = set()
    current = None
    for line in open(path):
        if current is None:
            port = PORT.match(line)
            if port:
                kind, high, low, name = port.groups()
                if kind == "input":
                    if high is None:
                        inputs.add(name)
                    else:
                        for bit in range(int(low), int(high) + 1):
                            inputs.add(f"{name}[{bit}]")
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                current = plain(match.group(2))
                instances[current] = (match.group(1), {})
            continue
        if line.strip() == ");":
            current = None
            continue
        pin = PIN.match(line)
        if pin:
            text = pin.group(2).strip()
            if text.startswith("{"):
                nets = [plain(net) for net in text.strip("{} ").split(" , ")]
            else:
                nets = [plain(text)]
            instances[current][1][pin.group(1)] = nets
    return instances, inputs


def read_patterns(path):
    patterns = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            pattern, reason = line.split(None, 1)
            expression = ".*".join(re.escape(part) for part in pattern.split("*"))
            patterns.append((re.compile(f"^{expression}"), reason))
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database-registers", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    instances, inputs = read_netlist(args.netlist)
    existing = {line.strip() for line in open(args.database_registers) if line.strip()}
    changed_patterns = read_patterns(args.changed)

    driver = {}
    readers = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                if pin in OUTPUT_PINS:
                    driver[net] = (name, pin, bit)
                else:
                    readers[net].append((name, pin))

    registers = {name for name, (master, _) in instances.items() if SEQUENTIAL.search(master)}
    # Clock gate copies of the tree builder are the layout's own.
    missing = {name for name in existing - registers if not name.startswith("clone_")}
    if missing:
        sys.exit(f"cones: {len(missing)} registers of the database are not in the netlist, such as {sorted(missing)[0]}")

    # REGISTER LIST
    reasons = {}
    for name in sorted(registers):
        if name not in existing:
            reasons[name] = "new: not in the released database"
            continue
        for pattern, reason in changed_patterns:
            if pattern.match(name):
                reasons[name] = f"changed: {reason}"
                break
    new = {name for name, reason in reasons.items() if reason.startswith("new")}

    # Every register that reads a new register must be in the list.
    seen = set()
    work = [net for name in new for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS for net in nets]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for reader, pin in readers.get(net, []):
            if reader in registers:
                if reader not in reasons:
                    sys.exit(f"cones: {reader} reads a new register through {net} but is not in the list")
            elif not MACRO.match(instances[reader][0]):
                for output, nets in instances[reader][1].items():
                    if output in OUTPUT_PINS:
                        work.extend(nets)

    with open(args.list, "w") as out:
        for name in sorted(reasons):
            out.write(f"{name} {instances[name][0]} {reasons[name]}\n")

    # CONES
    edits = []
    copied = {}
    new_nets = {}

    def net_ref(net):
        """How the database reaches a net of the patched netlist."""
        if net in inputs:
            return f"port {net}"
        if net not in driver:
            sys.exit(f"cones: {net} has no driver")
        name, pin, bit = driver[net]
        master = instances[name][0]
        if MACRO.match(master):
            return f"macro {name} {pin}[{bit}]" if len(instances[name][1][pin]) > 1 else f"macro {name} {pin}"
        if name in registers and name not in new:
            return f"reg {name} {pin}"
        if name not in registers:
            copy_gate(name)
        if net not in new_nets:
            new_nets[net] = f"mask_eco_{re.sub(r'[^A-Za-z0-9_]', '_', net).strip('_')}"
        return f"new {new_nets[net]}"

    def copy_gate(name):
        if name in copied:
            return
        master, pins = instances[name]
        copied[name] = f"mask_eco_{re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')}"
        edits.append(f"cell {copied[name]} {master} gate")
        for pin, nets in pins.items():
            edits.append(f"connect {copied[name]} {pin} {net_ref(nets[0])}")

    for name in sorted(new):
        master, pins = instances[name]
        kind = "gate" if CLOCK_GATE.search(master) else "flop"
        edits.append(f"cell {name} {master} {kind}")
    for name in sorted(reasons):
        master, pins = instances[name]
        is_new = name in new
        if not is_new:
            edits.append(f"disconnect {name} D")
        for pin, nets in sorted(pins.items()):
            net = nets[0]
            if pin in OUTPUT_PINS:
                if is_new:
                    net_ref(net)
                    edits.append(f"connect {name} {pin} new {new_nets[net]}")
                continue
            if pin in CLOCK_PINS:
                if not is_new:
                    continue
                source = driver.get(net)
                if net in inputs:
                    edits.append(f"clock {name} {pin} root {net}")
                elif source and CLOCK_GATE.search(instances[source[0]][0]):
                    kind = "new" if source[0] in new else "gated"
                    edits.append(f"clock {name} {pin} {kind} {source[0]}")
                else:
                    sys.exit(f"cones: clock of {name} comes from {net}, neither a port nor a clock gate")
                continue
            if pin in ASYNC_PINS or (pin == "SCE" and CLOCK_GATE.search(master)):
                if not is_new:
                    continue
                # New resets and test enables join the net of the nearest
                # released register whose pin shares the netlist net.
                siblings = [reader for reader, reader_pin in readers[net]
                            if reader_pin == pin and reader in existing]
                if not siblings:
                    sys.exit(f"cones: no released register shares {name}/{pin} on {net}")
                edits.append(f"like {name} {pin} {' '.join(siblings)}")
                continue
            if pin in KEPT_PINS:
                continue
            if not is_new and pin != "D":
                continue
            edits.append(f"connect {name} {pin} {net_ref(net)}")

    # Cells first, then the new nets, then the connections.
    cells = [edit for edit in edits if edit.startswith("cell ")]
    rest = [edit for edit in edits if not edit.startswith("cell ")]
    with open(args.out, "w") as out:
        for edit in cells:
            out.write(edit + "\n")
        for net in sorted(new_nets.values()):
            out.write(f"net {net}\n")
        for edit in rest:
            out.write(edit + "\n")

    counts = defaultdict(int)
    for reason in reasons.values():
        counts[reason.split(":")[0]] += 1
    print(f"cones: {counts['changed']} changed and {counts['new']} new registers, "
          f"{len(copied)} gates and {len(new_nets)} nets copied")


if __name__ == "__main__":
    main()
