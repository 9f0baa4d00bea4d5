#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SRAMS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8")
FRAME_BUFFER_ORDER = ["bank0_red", "bank1_red", "bank0_green", "bank1_green", "bank0_blue", "bank1_blue"]
GAIN_ORDER = ["gain_red", "gain_green", "gain_blue"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
STRIP = 40.0            # um ceded along the south edge by the strip revision
NORTHERN_SHARE = 0.85   # west and east pins stay in this share of both revisions' edges
SRAM_GRID = (6.9, 0.8)  # SRAM top edges sit this far above a multiple of the pitch
MIN_TAPPED_ROW = 14.0   # shorter row pieces beside a macro get no tap
GAIN_CLEARANCE = 60.0   # gain SRAM tops below the frame-buffer row
UTILIZATION_LIMIT = 48.0  # the strip revision's target, which bounds the base too
BALANCE = 1.10          # longest over shortest core-domain chain
SPARE_PREFIX = "spare_"
EDGE_OF_PREFIX = {"chan_": "south", "row_": "north", "pix_": "west", "scan_": "west", "link_": "west",
                  "ahb_": "east", "core_": "east"}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set\s+(\w+)\s+(\S+)\s*$", line.strip())
        if found:
            settings[found[1]] = found[2]
    return settings


def read_pin_order(path):
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        edge, layer, position, port = line.split()
        pins[port] = (edge, layer, float(position), number)
    return pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        box = [self.um(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = tuple(box)
        rows = [(self.um(y), self.um(x), int(count) * self.um(step))
                for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        self.core = (min(r[1] for r in rows), min(r[0] for r in rows), max(r[1] + r[2] for r in rows), max(r[0] for r in rows))
        self.row_height = sorted({b[0] - a[0] for a, b in zip(sorted(rows), sorted(rows)[1:]) if b[0] > a[0]})[0]
        self.core = self.core[:3] + (self.core[3] + self.row_height,)
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", self.section(text, "COMPONENTS"), re.M):
            self.components[self.plain(name)] = (master, status, self.um(x), self.um(y), orient)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";\n"):
            found = re.search(r"- (\S+) \+ NET \S+.*?\+ LAYER (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry, re.S)
            if found and "+ SPECIAL" not in entry:
                self.pins[self.plain(found[1])] = (found[2], self.um(found[3]), self.um(found[4]))
        self.soft_blockages = [tuple(self.um(v) for v in box) for box in re.findall(
            r"PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", self.section(text, "BLOCKAGES"))]
        self.nets = {}
        self.routed_layers = set()
        for entry in self.section(text, "NETS").split(";\n"):
            found = re.match(r"\s*- (\S+)", entry)
            if not found:
                continue
            self.nets[self.plain(found[1])] = [(self.plain(instance), pin) for instance, pin
                                               in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))

    @staticmethod
    def plain(name):
        return re.sub(r"\\(.)", r"\1", name)

    def um(self, value):
        return float(value) / self.scale

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found[1] if found else ""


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


def macro_boxes(layout, sizes):
    boxes = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        if master in SRAMS:
            width, height = sizes[master]
            boxes[name] = (x, y, x + width, y + height, orient, status)
    return boxes


def find(boxes, key):
    found = [name for name in boxes if key in name]
    return found[0] if len(found) == 1 else None


def check_pins(report, layout, pin_order, macros):
    die_left, die_bottom, die_right, die_top = layout.die
    ports = set(layout.pins)
    report.check("pins.listed", [f"{port} is placed but not in the pin order file" for port in sorted(ports - set(pin_order))]
                 + [f"{port} is in the pin order file but not placed" for port in sorted(set(pin_order) - ports)])
    faults = []
    for port, (edge, layer, position, number) in pin_order.items():
        if port not in layout.pins:
            continue
        placed_layer, x, y = layout.pins[port]
        at_edge = {"south": abs(y - die_bottom) < 1.0, "north": abs(y - die_top) < 1.0,
                   "west": abs(x - die_left) < 1.0, "east": abs(x - die_right) < 1.0}[edge]
        along = x if edge in ("south", "north") else y
        if not at_edge or abs(along - position) > 0.5 or placed_layer != layer:
            faults.append(f"{port} is at ({x:.2f}, {y:.2f}) on {placed_layer}, line {number} asks {edge} {position} on {layer}")
    report.check("pins.placed_as_listed", faults)

    faults = []
    for port, (edge, *_rest) in pin_order.items():
        expected = next((side for prefix, side in EDGE_OF_PREFIX.items() if port.startswith(prefix)), None)
        if expected != edge:
            faults.append(f"{port} is on the {edge} edge, its interface belongs {expected}")
    report.check("pins.sides", faults)

    channels = sorted((int(re.search(r"\[(\d+)\]", port)[1]), position)
                      for port, (edge, _layer, position, _n) in pin_order.items() if port.startswith("chan_en["))
    faults = [f"chan_en[{a[0]}] at {a[1]} is not west of chan_en[{b[0]}] at {b[1]}" for a, b in zip(channels, channels[1:]) if a[1] >= b[1]]
    report.check("pins.channel_order", faults + ([] if len(channels) == 192 else [f"{len(channels)} channel pins, not 192"]))

    lowest = max(STRIP + (1 - NORTHERN_SHARE) * (die_top - STRIP), die_bottom + (1 - NORTHERN_SHARE) * (die_top - die_bottom))
    frame_buffer_bottom = min((box[1] for name, box in macros.items() if "u_fb_bank" in name), default=die_top)
    faults = []
    for port, (edge, _layer, position, _n) in pin_order.items():
        if edge in ("west", "east") and position < lowest:
            faults.append(f"{port} at y {position} is below {lowest:.2f}, the northern {NORTHERN_SHARE:.0%} of both revisions' edges")
        if edge == "east" and position > frame_buffer_bottom:
            faults.append(f"{port} at y {position} is not below the frame-buffer row ({frame_buffer_bottom:.2f})")
    left, right = middle_gap(macros)
    for port, (edge, _layer, position, _n) in pin_order.items():
        if edge == "north" and not left <= position <= right:
            faults.append(f"{port} at x {position} is outside the middle gap {left:.2f} to {right:.2f}")
    report.check("pins.ranges", faults, f"west and east pins above y {lowest:.2f}")


def middle_gap(macros):
    names = [find(macros, key) for key in FRAME_BUFFER_ORDER]
    if None in names:
        return (0.0, 0.0)
    return (macros[names[2]][2], macros[names[3]][0])


def on_sram_grid(top):
    pitch, offset = SRAM_GRID
    steps = (top - offset) / pitch
    return abs(steps - round(steps)) * pitch < 0.01


def check_macros(report, layout, macros, settings):
    core_left, core_bottom, core_right, core_top = layout.core
    faults = [f"{name} is {box[4]} and {box[5]}, not N (R0) and FIXED" for name, box in macros.items()
              if box[4] != "N" or box[5] not in ("FIXED", "FIRM")]
    report.check("macros.orientation", faults + ([] if len(macros) == 9 else [f"{len(macros)} SRAMs, not 9"]))

    faults = []
    row = [find(macros, key) for key in FRAME_BUFFER_ORDER]
    if None in row:
        faults.append("the six frame-buffer SRAMs are not each found once")
    else:
        boxes = [macros[name] for name in row]
        if len({box[1] for box in boxes}) != 1:
            faults.append("frame-buffer SRAMs are not in one row")
        if not on_sram_grid(boxes[0][3]):
            faults.append(f"frame-buffer top {boxes[0][3]:.2f} is not {SRAM_GRID[1]} um above a multiple of {SRAM_GRID[0]} um")
        if abs(boxes[-1][2] - core_right) > 0.01:
            faults.append(f"frame-buffer row ends at {boxes[-1][2]:.2f}, not flush with the core edge {core_right:.2f}")
        if core_top - boxes[0][3] < MIN_TAPPED_ROW:
            faults.append(f"only {core_top - boxes[0][3]:.2f} um of rows above the frame-buffer row")
        for index, (west, east) in enumerate(zip(boxes, boxes[1:])):
            wanted = float(settings["frame_buffer_middle_gap" if index == 2 else "frame_buffer_gap"])
            if east[0] - west[2] < wanted - 0.01 or east[0] - west[2] > wanted + 0.5:
                faults.append(f"gap of {east[0] - west[2]:.2f} um after {row[index]}, {wanted} wanted")
    report.check("macros.frame_buffer_row", faults)

    faults = []
    row = [find(macros, key) for key in GAIN_ORDER]
    if None in row:
        faults.append("the three gain SRAMs are not each found once")
    else:
        boxes = [macros[name] for name in row]
        frame_buffer_bottom = min(box[1] for name, box in macros.items() if "u_fb_bank" in name)
        if len({box[1] for box in boxes}) != 1:
            faults.append("gain SRAMs are not in one row")
        if not on_sram_grid(boxes[0][3]):
            faults.append(f"gain top {boxes[0][3]:.2f} is not {SRAM_GRID[1]} um above a multiple of {SRAM_GRID[0]} um")
        if frame_buffer_bottom - boxes[0][3] < GAIN_CLEARANCE:
            faults.append(f"gain tops are {frame_buffer_bottom - boxes[0][3]:.2f} um below the frame-buffer row")
        if 0.01 < boxes[0][0] - core_left < MIN_TAPPED_ROW:
            faults.append(f"row piece of {boxes[0][0] - core_left:.2f} um west of the gain row gets no tap")
        for west, east in zip(boxes, boxes[1:]):
            if east[0] - west[2] < float(settings["gain_gap"]) - 0.01:
                faults.append(f"gain gap of {east[0] - west[2]:.2f} um")
        if boxes[-1][2] > layout.core[0] + (core_right - core_left) / 3:
            faults.append("gain row reaches past the west third")
    report.check("macros.gain_row", faults)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_keepouts(report, layout, macros, sizes, settings):
    halo = float(settings["macro_halo"])
    zones = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in macros.items()}
    faults = []
    for name, (master, _status, x, y, orient) in layout.components.items():
        if master in SRAMS or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        faults += [f"{name} lies in the keep-out of {macro}" for macro, zone in zones.items() if overlaps(cell, zone)]
    report.check("keepouts.halo", faults, f"{halo} um around every SRAM")

    faults = []
    channels = []
    row = [macros[name] for name in (find(macros, key) for key in FRAME_BUFFER_ORDER) if name]
    channels += [(west[2], west[1], east[0], west[3]) for index, (west, east) in enumerate(zip(row, row[1:])) if index != 2]
    gains = [macros[name] for name in (find(macros, key) for key in GAIN_ORDER) if name]
    if gains:
        channels.append((layout.core[0], gains[0][1], gains[0][0], gains[0][3]))
    channels += [(west[2], west[1], east[0], west[3]) for west, east in zip(gains, gains[1:])]
    for channel in channels:
        covered = any(b[0] <= channel[0] + 0.01 and b[2] >= channel[2] - 0.01 and b[1] <= channel[1] + 0.01
                      and b[3] >= channel[3] - 0.01 for b in layout.soft_blockages)
        if not covered:
            faults.append("channel x {:.2f}..{:.2f} y {:.2f}..{:.2f} has no soft blockage".format(*channel))
    report.check("keepouts.channels", faults, f"{len(channels)} SRAM channels blocked")


def check_routing(report, layout, settings):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            faults.append(f"{key} is {settings[key]}, outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
    faults += [f"{port} has its pin on {layer}" for port, (layer, _x, _y) in layout.pins.items() if layer not in SIGNAL_LAYERS]
    faults += [f"signal wires on {layer}" for layer in sorted(layout.routed_layers - set(SIGNAL_LAYERS))]
    report.check("routing.layers", faults)


def utilization(layout, sizes):
    """Cells with taps and SRAMs over the core, fill left out."""
    core = (layout.core[2] - layout.core[0]) * (layout.core[3] - layout.core[1])
    missing = sorted({master for master, *_ in layout.components.values() if master not in sizes})
    used = sum(math.prod(sizes[master]) for master, *_ in layout.components.values() if master in sizes and "fill" not in master)
    return 100.0 * used / core, used, core, missing


def check_utilization(report, layout, sizes, limit):
    share, _used, _core, missing = utilization(layout, sizes)
    faults = [f"{share:.1f}% of the core is used, over {limit}%"] if share > limit else []
    report.check("utilization", faults + [f"no size for {master}" for master in missing], f"{share:.1f}% of the core")


def trace(layout, net, drivers, inverted=False):
    """The scan data pins and ports that a net reaches through buffers and inverter pairs."""
    reached = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN" and not inverted:
            reached.append(("PIN", pin))
        elif pin == "SCD" and not inverted:
            reached.append((instance, pin))
        elif pin == "A" and instance in drivers:
            output, inverts = drivers[instance]
            reached += trace(layout, output, drivers, inverted != inverts)
    return reached


def reads(layout, net, drivers, inverted=False):
    """The pins that a net reaches through buffers and inverter pairs."""
    reached = []
    for instance, pin in layout.nets.get(net, []):
        if pin == "A" and instance in drivers:
            output, inverts = drivers[instance]
            reached += reads(layout, output, drivers, inverted != inverts)
        elif not inverted:
            reached.append((instance, pin))
    return reached


def check_scan(report, layout, chains_path, settings, spares_always=False, joined=()):
    chains = {}
    for line in Path(chains_path).read_text().splitlines():
        chain, name = line.split()
        chains.setdefault(int(chain), []).append(name)
    count = int(settings["scan_chains"])
    faults = [] if sorted(chains) == list(range(count)) else [f"chains {sorted(chains)}, {count} wanted"]
    flops = {name for name, (master, *_rest) in layout.components.items() if re.match(r"sky130_fd_sc_hd__sdf", master)}
    spares = {name for name in flops if name.startswith(SPARE_PREFIX) and name not in joined}
    flops -= spares
    faults = faults + [f"joined spare {name} is not in the layout" for name in sorted(set(joined) - flops)]
    listed = [name for chain in chains.values() for name in chain]
    faults += [f"{name} is a scan flop in no chain" for name in sorted(flops - set(listed))]
    spare_faults = [f"{name} is a spare cell in chain {chain}" for chain, order in sorted(chains.items())
                    for name in order if name.startswith(SPARE_PREFIX) and name not in joined]
    faults += [f"{name} is in {listed.count(name)} chain places" for name in sorted(set(listed)) if listed.count(name) > 1]

    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net
    drivers = {}
    for name, (master, *_rest) in layout.components.items():
        if re.search(r"__(inv|clkinv|bufinv)_", master):
            drivers[name] = (net_of.get((name, "Y")), True)
        elif re.search(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)", master):
            drivers[name] = (net_of.get((name, "X")), False)
    for chain, order in sorted(chains.items()):
        source = net_of.get(("PIN", f"scan_in[{chain}]"))
        for name in order:
            if (name, "SCD") not in trace(layout, source, drivers):
                faults.append(f"chain {chain}: {name}/SCD is not driven from the element before it")
                break
            source = net_of.get((name, "Q"))
        if ("PIN", f"scan_out[{chain}]") not in trace(layout, source, drivers):
            faults.append(f"chain {chain}: scan_out[{chain}] is not driven by its last flop")
        if re.search(r"\.meta(\[|\$|$)", order[-1]):
            faults.append(f"chain {chain} ends on the synchronizer first stage {order[-1]}")
        for first, second in zip(order, order[1:]):
            if re.search(r"\.meta(\[|\$|$)", first) and (second, "D") not in reads(layout, net_of.get((first, "Q")), drivers):
                faults.append(f"chain {chain}: first stage {first} is followed by {second}, not by its own second stage")
    lengths = [len(chains[chain]) for chain in chains if chain > 0]
    if lengths and max(lengths) > BALANCE * min(lengths):
        faults.append(f"core-domain chains of {min(lengths)} to {max(lengths)} flops are not balanced")
    report.check("scan.chains", faults, ", ".join(f"{chain}:{len(order)}" for chain, order in sorted(chains.items())))
    if spares or spare_faults or spares_always:
        spare_faults += [] if spares else ["no spare flops in the layout"]
        report.check("scan.spares", spare_faults, f"{len(spares)} spare flops, in no chain"
                     + (f"; {len(joined)} joined" if joined else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default="build/flow/5_place.def")
    parser.add_argument("--pins", default="flow/quagga_lsc.pins")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilization-only", action="store_true",
                        help="only the utilization, for a routed layout")
    parser.add_argument("--utilization-limit", type=float, default=UTILIZATION_LIMIT)
    parser.add_argument("--chains-only", action="store_true",
                        help="only the scan chains, for a routed layout with spare flops")
    parser.add_argument("--joined", action="append", default=[],
                        help="a spare flop that a metal change joined to a chain")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layout = Layout(args.def_file)
    report = Report()
    if args.chains_only:
        check_scan(report, layout, args.chains, settings, spares_always=True, joined=set(args.joined))
        print(f"{report.failed} check(s) failed")
        return 1 if report.failed else 0
    sizes = read_lef_sizes(args.lef)
    macros = macro_boxes(layout, sizes)
    if args.utilization_only:
        check_utilization(report, layout, sizes, args.utilization_limit)
        print(f"{report.failed} check(s) failed")
        return 1 if report.failed else 0
    check_pins(report, layout, read_pin_order(args.pins), macros)
    check_macros(report, layout, macros, settings)
    check_keepouts(report, layout, macros, sizes, settings)
    check_routing(report, layout, settings)
    check_utilization(report, layout, sizes, args.utilization_limit)
    check_scan(report, layout, args.chains, settings)
    print(f"{report.failed} check(s) failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
