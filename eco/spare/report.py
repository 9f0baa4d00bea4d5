import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import Layout, read_lef_sizes  # noqa: E402

LIBRARY = "sky130_fd_sc_hd__"
CONTENT = {"gate": "sdlclkp_1", "flop0": "sdfrtp_1", "flop1": "sdfrtp_1", "inv0": "inv_2", "inv1": "inv_2",
           "nand0": "nand2_1", "nand1": "nand2_1", "nor0": "nor2_1", "nor1": "nor2_1", "mux": "mux2_1",
           "aoi": "a21oi_1", "oai": "o21ai_1", "delay": "dlygate4sd3_1", "diode": "diode_2", "tie": "conb_1"}
SPARE_NAME = re.compile(r"^spare_(\d\d)_(\w+?)$")
CLOCK_BUFFER = re.compile(r"^clock\d+$")
CLOCK_PORTS = ("core_clk", "link_clk")
GROUP_REACH_UM = 100.0          # a group's cluster may lie this far off its flops
FLOP = re.compile(r"__s?e?df\w+_\d+$")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|bufinv)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv)_\d+$")
CLOCK_TREE_BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+)_\d+$")
OUTPUT_GROUPS = 12
DISTANCE_LIMIT = 500.0   # um from any flop to its nearest cluster
MAX_LEVELS = 64


def read_lef_pins(paths):
    """Signal pins of every master as {master: {pin: direction}}; supply pins are left out."""
    pins = {}
    for path in paths:
        master = pin = None
        direction = use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "PIN" and master:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    pins[master][pin] = direction
                pin = None
    return pins


def read_clusters(path):
    clusters = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(maxsplit=3)
        if len(words) < 3 or not re.fullmatch(r"\d\d", words[0]) \
                or not all(re.fullmatch(r"-?\d+(\.\d*)?", word) for word in words[1:3]):
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        clusters[words[0]] = (float(words[1]), float(words[2]), words[3] if len(words) > 3 else "")
    if not clusters:
        sys.exit(f"{path}: no clusters")
    return clusters


class Netlist:
    def __init__(self, layout, lef_pins):
        self.layout = layout
        self.lef_pins = lef_pins
        self.net_of = {}
        for net, connections in layout.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def master(self, instance):
        return self.layout.components[instance][0] if instance in self.layout.components else None

    def is_diode(self, instance):
        return "__diode_" in (self.master(instance) or "")

    def driver(self, net):
        connections = self.layout.nets.get(net, [])
        for instance, pin in connections:
            if instance != "PIN" and self.lef_pins.get(self.master(instance), {}).get(pin) == "OUTPUT":
                return instance, pin
        return next(((instance, pin) for instance, pin in connections if instance == "PIN"), None)

    def loads(self, net, driver):
        return [connection for connection in self.layout.nets.get(net, []) if connection != driver]

    def climb(self, net, ports, buffers, stop_at=None):
        """Follows a net up through buffers and inverters; returns the levels passed and the
        inversions on the way to one of the ports (or to the pin stop_at), or the cell it stops at."""
        inversions = 0
        for level in range(MAX_LEVELS):
            found = self.driver(net)
            if found is None:
                return None, f"net {net} has no driver"
            if found == stop_at:
                return (level, inversions), None
            instance, pin = found
            if instance == "PIN":
                return ((level, inversions), None) if pin in ports else (None, f"port {pin}")
            master = self.master(instance)
            if not buffers.search(master):
                return None, f"{instance} ({master.replace(LIBRARY, '')})"
            if INVERTER.search(master):
                inversions += 1
            net = self.net_of.get((instance, "A"))
            if net is None:
                return None, f"{instance} has an open input"
        return None, f"more than {MAX_LEVELS} buffer levels"


def center(layout, sizes, name):
    master, _status, x, y, orient = layout.components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def say(self, line=""):
        self.lines.append(line)

    def check(self, name, faults, figure=""):
        if faults:
            self.failed += 1
            self.say(f"FAIL {name}: {len(faults)} fault(s)")
            self.lines += [f"     {fault}" for fault in faults[:20]]
            if len(faults) > 20:
                self.say(f"     and {len(faults) - 20} more")
        else:
            self.say(f"PASS {name}{': ' + figure if figure else ''}")


def only_reaches(netlist, instance, pin, sinks):
    """A load of a spare gate's clock is one of its flops, a diode, or a clock buffer
    that leads to nothing else."""
    if (instance, pin) in sinks or netlist.is_diode(instance):
        return True
    if instance == "PIN" or not CLOCK_TREE_BUFFER.search(netlist.master(instance) or ""):
        return False
    output = netlist.net_of.get((instance, "X"))
    return output is not None and all(only_reaches(netlist, load, load_pin, sinks)
                                      for load, load_pin in netlist.loads(output, (instance, "X")))


def read_used(path):
    """The spare pins that a connection list takes into use, as {(instance, pin): net}."""
    used = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and SPARE_NAME.match(words[0]) and len(words) >= 4:
            used[(words[0], words[1])] = words[3]
    return used


def check_cluster(netlist, number, cells, faults, used):
    """Ties, open outputs, clock and scan enable of one cluster; returns the gate's clock levels.
    Pins that the connection list takes into use are held to it instead of to the ties."""
    prefix = f"spare_{number}_"
    tie = prefix + "tie"
    tie_nets = {pin: netlist.net_of.get((tie, pin)) for pin in ("HI", "LO")}
    if None in tie_nets.values():
        faults["ties"].append(f"{tie} is missing or has an open output")
    gate_clock = netlist.net_of.get((prefix + "gate", "GCLK"))
    levels = None
    for cell, name in sorted(cells.items()):
        if cell == "tie" or CLOCK_BUFFER.match(cell):
            continue
        for pin, direction in sorted(netlist.lef_pins.get(netlist.master(name), {}).items()):
            net = netlist.net_of.get((name, pin))
            if (name, pin) in used:
                if net != used[(name, pin)]:
                    faults["used"].append(f"{name}/{pin} is on {net}, the connection list says {used[(name, pin)]}")
                continue
            if direction == "OUTPUT":
                if (cell, pin) != ("gate", "GCLK") and net is not None and netlist.loads(net, (name, pin)):
                    faults["outputs"].append(f"{name}/{pin} drives net {net}")
            elif (cell, pin) == ("gate", "CLK"):
                found, stop = netlist.climb(net, CLOCK_PORTS, CLOCK_TREE_BUFFER) if net else (None, "nothing")
                levels = found[0] if found else None
                if found is None:
                    faults["clock"].append(f"{name}/CLK climbs to {stop}, not to a clock port through clock buffers")
            elif (cell, pin) == ("gate", "SCE"):
                found, stop = netlist.climb(net, ("scan_en",), BUFFER) if net else (None, "nothing")
                if found is None:
                    faults["scan_en"].append(f"{name}/SCE climbs to {stop}, not to scan_en through buffers")
                elif found[1] % 2:
                    faults["scan_en"].append(f"{name}/SCE is scan_en inverted {found[1]} times")
            elif cell.startswith("flop") and pin == "CLK":
                found, stop = netlist.climb(net, (), CLOCK_TREE_BUFFER, (prefix + "gate", "GCLK")) if net else (None, "nothing")
                if found is None or found[1]:
                    faults["clock"].append(f"{name}/CLK is on {net}, which {prefix}gate/GCLK does not drive through clock buffers")
            else:
                wanted = "HI" if cell.startswith("flop") and pin == "RESET_B" else "LO"
                if net is None or net != tie_nets[wanted]:
                    faults["ties"].append(f"{name}/{pin} is on {net}, not on {tie}/{wanted}")
    if gate_clock is None:
        faults["clock"].append(f"{prefix}gate/GCLK is open")
    else:
        extra = [f"{instance}/{pin}" for instance, pin in netlist.loads(gate_clock, (prefix + "gate", "GCLK"))
                 if not only_reaches(netlist, instance, pin, {(prefix + "flop0", "CLK"), (prefix + "flop1", "CLK")})]
        if extra:
            faults["clock"].append(f"{prefix}gate/GCLK also drives {', '.join(extra[:4])}")
    for pin, net in tie_nets.items():
        if net is None:
            continue
        strangers = [f"{instance}/{other}" for instance, other in netlist.loads(net, (tie, pin))
                     if not instance.startswith(prefix) and not netlist.is_diode(instance)]
        if strangers:
            faults["ties"].append(f"{tie}/{pin} also reaches {', '.join(strangers[:4])}")
    return levels


def main():
    parser = argparse.ArgumentParser(description="Reports the spare-cell clusters of a final layout and checks their content, ties and spread.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clusters", default="eco/spare/clusters.txt")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out")
    parser.add_argument("--used", help="connection list of a change that takes spares into use")
    args = parser.parse_args()
    used = read_used(args.used) if args.used else {}

    clusters = read_clusters(args.clusters)
    layout = Layout(args.def_file)
    sizes = read_lef_sizes(args.lef)
    netlist = Netlist(layout, read_lef_pins(args.lef))
    report = Report()

    # CLUSTER CELLS
    members = {number: {} for number in clusters}
    faults = {kind: [] for kind in ("names", "content", "ties", "outputs", "clock", "scan_en", "used")}
    for name in sorted(layout.components):
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not found or not (found[2] in CONTENT or CLOCK_BUFFER.match(found[2])):
            faults["names"].append(f"{name} is not a spare cell name")
        elif found[1] not in members:
            faults["names"].append(f"{name} belongs to cluster {found[1]}, which is not listed")
        else:
            members[found[1]][found[2]] = name
    wanted = Counter(LIBRARY + master for master in CONTENT.values())
    rows = []
    for number, (listed_x, listed_y, serves) in sorted(clusters.items()):
        cells = members[number]
        for cell, name in sorted(cells.items()):
            master = netlist.master(name)
            if CLOCK_BUFFER.match(cell) and "__clkbuf_" not in master:
                faults["content"].append(f"{name} is a {master}, not a clock buffer")
            elif cell in CONTENT and master != LIBRARY + CONTENT[cell]:
                faults["content"].append(f"{name} is a {master}, not a {LIBRARY}{CONTENT[cell]}")
        fixed = [name for cell, name in cells.items() if cell in CONTENT]
        found = Counter(netlist.master(name) for name in fixed)
        for master in sorted(set(wanted) | set(found)):
            if found[master] != wanted[master]:
                faults["content"].append(f"cluster {number} has {found[master]} {master.replace(LIBRARY, '')}, "
                                         f"{wanted[master]} wanted")
        if not fixed:
            rows.append((number, listed_x, listed_y, None, None, 0, 0, None, serves))
            continue
        places = [center(layout, sizes, name) for name in fixed]
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        levels = check_cluster(netlist, number, cells, faults, used)
        buffers = sum(1 for cell in cells if CLOCK_BUFFER.match(cell))
        rows.append((number, listed_x, listed_y, x, y, len(fixed), buffers, levels, serves))

    report.say(f"{'cluster':7} {'listed x':>9} {'listed y':>9} {'placed x':>9} {'placed y':>9} {'cells':>6} "
               f"{'clock buffers':>13} {'clock levels':>12}  serves")
    for number, listed_x, listed_y, x, y, count, buffers, levels, serves in rows:
        placed = f"{x:9.1f} {y:9.1f}" if x is not None else f"{'-':>9} {'-':>9}"
        report.say(f"{number:7} {listed_x:9.1f} {listed_y:9.1f} {placed} {count:3d}/{len(CONTENT):<2d} {buffers:13d} "
                   f"{levels if levels is not None else '-':>12}  {serves}")
    report.say()
    spares = sum(len(cells) for cells in members.values())
    report.check("names", faults["names"], f"{spares} spare cells in {len(clusters)} clusters")
    report.check("content", faults["content"], f"every cluster holds {len(CONTENT)} cells of the fixed content")
    report.check("ties", faults["ties"], "every spare input on its cluster's tie cell")
    report.check("outputs", faults["outputs"], "every spare output open but GCLK")
    report.check("clock", faults["clock"], "flops on their gate's GCLK, gate CLK on a clock port through clock buffers")
    report.check("scan_en", faults["scan_en"], "gate SCE on scan_en")

    # USED SPARES
    if args.used:
        taken = sorted({instance for instance, _pin in used})
        unknown = [name for name in taken if name not in layout.components]
        report.check("used", faults["used"] + [f"{name} is not in the layout" for name in unknown],
                     f"{len(used)} pins of {len(taken)} spare cells on the nets of the connection list")
        for number, cells in sorted(members.items()):
            names = sorted(name for cell, name in cells.items() if cell in CONTENT)
            in_use = [name.replace(f"spare_{number}_", "") for name in names if name in taken]
            if in_use:
                report.say(f"cluster {number}: used {', '.join(in_use)}; "
                           f"{len(names) - len(in_use)} of {len(names)} cells remain")
        fixed = sum(1 for cells in members.values() for cell in cells if cell in CONTENT)
        report.say(f"{len(taken)} spare cells used, {fixed - len(taken)} remain")

    # OUTPUT GROUPS
    placed = [(row[0], row[3], row[4]) for row in rows if row[3] is not None]
    boxes = {}
    for name, (master, *_rest) in layout.components.items():
        group = re.match(r"u_output\.g_group\[(\d+)\]\.", name)
        if group and FLOP.search(master):
            width, height = sizes.get(master, (0.0, 0.0))
            x, y = layout.components[name][2:4]
            box = boxes.setdefault(int(group[1]), [x, y, x + width, y + height])
            boxes[int(group[1])] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    group_faults = []
    for group in range(OUTPUT_GROUPS):
        if group not in boxes:
            group_faults.append(f"u_output.g_group[{group}] has no flops")
            continue
        left, bottom, right, top = boxes[group]
        inside = [number for number, x, y in placed
                  if math.hypot(max(left - x, 0, x - right), max(bottom - y, 0, y - top)) <= GROUP_REACH_UM]
        report.say(f"u_output.g_group[{group}] flops x {left:.1f}..{right:.1f} y {bottom:.1f}..{top:.1f}: "
                   f"clusters {', '.join(inside) if inside else 'none'}")
        if not inside:
            group_faults.append(f"no cluster within {GROUP_REACH_UM:.0f} um of the flops of u_output.g_group[{group}]")
    report.check("output_groups", group_faults,
                 f"each of the {OUTPUT_GROUPS} output groups has a cluster within {GROUP_REACH_UM:.0f} um of its flops")

    # DISTANCE
    far, far_flop = 0.0, None
    for name, (master, *_rest) in layout.components.items():
        if name.startswith("spare_") or not FLOP.search(master) or not placed:
            continue
        x, y = center(layout, sizes, name)
        nearest = min(math.hypot(x - cluster_x, y - cluster_y) for _number, cluster_x, cluster_y in placed)
        if nearest > far:
            far, far_flop = nearest, name
    distance_faults = [] if placed else ["no cluster is placed"]
    if far > DISTANCE_LIMIT:
        distance_faults.append(f"{far_flop} is {far:.1f} um from its nearest cluster, over {DISTANCE_LIMIT:.0f} um")
    report.check("distance", distance_faults, f"every flop within {far:.1f} um of a cluster ({far_flop}), "
                 f"limit {DISTANCE_LIMIT:.0f} um")
    report.say(f"{report.failed} check(s) failed")

    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
