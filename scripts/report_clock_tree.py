#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from bisect import bisect_right
from pathlib import Path

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
SRAM_CLOCKS = 12

# REGIONS
# By instance name prefix, after the floorplan of the specification: the
# output stage holds the south band with the channel port flops, the frame
# buffer its row under the north edge, the input stage and the gain SRAM
# capture the west third, and the AHB slave the east edge.
REGIONS = [
    ("south band (output stage, port flops)", ("u_output.",)),
    ("frame-buffer row", ("u_frame_buffer.",)),
    ("gain row and input stage", ("u_input.", "u_gain_")),
    ("AHB slave", ("u_ahb.",)),
    ("corner-turn", ("u_corner_turn.",)),
    ("scheduler, row stage, reset synchronizers", ("u_scheduler.", "u_row.", "u_core_reset_sync.",
                                                   "u_link_reset_sync.", "u_core_reset_link_sync.")),
]

# Spare flops stand in every region and are shown apart, only in a revision
# that has them.
SPARE_REGION = ("spare flops", ("spare_",))

# Output loads of the models' clock-to-output figures, in pF, as
# constraints/common.sdc sets them.
OUTPUT_LOADS = {"chan_": 0.020, "row_": 0.020}
DEFAULT_LOAD = 0.010


def parse_raw(path):
    corner = None
    clocks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "TREE":
            corner = words[2]
            continue
        if kind == "CORE":
            continue
        clock = clocks.setdefault(words[1], dict(sinks=[], macros=[], stages=[], roots=[], unreached=[]))
        if kind == "PORT":
            clock["port_slew"] = float(words[3])
        elif kind == "ROOT":
            clock["roots"].append(None if words[3] == "-" else float(words[3]))
        elif kind == "STAGE":
            clock["stages"].append(dict(level=int(words[2]), kind=words[3], master=words[4], name=words[5]))
        elif kind in ("SINK", "MACRO"):
            entry = dict(pin=words[2], latency=None if words[3] == "-" else float(words[3]), depth=int(words[4]),
                         x=float(words[5]), y=float(words[6]), master=words[7])
            clock["sinks" if kind == "SINK" else "macros"].append(entry)
        elif kind == "UNREACHED":
            clock["unreached"].append(words[2])
    if corner is None:
        sys.exit(f"{path}: no TREE line, the session did not finish")
    for name, clock in clocks.items():
        if not clock["sinks"]:
            sys.exit(f"{path}: {name} reaches no register")
        missing = [sink["pin"] for sink in clock["sinks"] if sink["latency"] is None]
        if missing:
            sys.exit(f"{path}: {name} has no arrival at {len(missing)} register pins, {missing[0]} first")
        if len(clock["roots"]) != 1 or clock["roots"][0] is None:
            sys.exit(f"{path}: {name} should have one root buffer with an arrival")
        stray = [pin for pin in clock["unreached"] if "u_macro/" not in pin]
        if stray:
            sys.exit(f"{path}: {name} misses {len(stray)} register pins in the walk, {stray[0]} first")
    return corner, clocks


def spread(values):
    return min(values), statistics.fmean(values), max(values)


# LIBERTY
def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    at = 0
    while True:
        match = token.match(text, at)
        if not match:
            break
        at = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6)
        elif match.group(7):
            stack.pop()
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[at]) / (axis[at + 1] - axis[at])
    return values[at] + share * (values[at + 1] - values[at])


def table_value(group, templates, first, second=None):
    kind, template, attributes, _ = group
    axes = dict(templates.get(template, {}))
    for key in ("index_1", "index_2"):
        if key in attributes:
            axes[key] = numbers(attributes[key])
    values = numbers(attributes["values"])
    if template == "scalar" or "index_1" not in axes:
        return values[0]
    if "index_2" not in axes:
        return interpolate(axes["index_1"], values, first)
    columns = len(axes["index_2"])
    rows = [interpolate(axes["index_2"], values[row * columns:(row + 1) * columns], second)
            for row in range(len(axes["index_1"]))]
    return interpolate(axes["index_1"], rows, first)


def model_figures(path, clock, clock_slew):
    root = liberty_groups(Path(path).read_text())
    library = root[3][0]
    templates = {}
    for kind, name, attributes, _ in library[3]:
        if kind == "lu_table_template":
            templates[name] = {key: numbers(attributes[key]) for key in ("index_1", "index_2") if key in attributes}
    cell = next(group for group in library[3] if group[0] == "cell")
    pins = [group for group in cell[3] if group[0] == "pin"]
    for bus in (group for group in cell[3] if group[0] == "bus"):
        pins.extend(group for group in bus[3] if group[0] == "pin")
    figures = dict(tree={}, clock_to_output=[], setup=[])
    for _, pin, attributes, children in pins:
        for timing in (group for group in children if group[0] == "timing"):
            kind = timing[2].get("timing_type")
            tables = {group[0]: group for group in timing[3]}
            if pin == clock and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                figures["tree"][kind] = table_value(tables["cell_rise"], templates, clock_slew)
            if timing[2].get("related_pin") != clock:
                continue
            # The models keep early times in the groups with an sdf_cond.
            early = "sdf_cond" in timing[2]
            if kind == "rising_edge":
                load = next((value for prefix, value in OUTPUT_LOADS.items() if pin.startswith(prefix)), DEFAULT_LOAD)
                delays = [table_value(tables[name], templates, clock_slew, load)
                          for name in ("cell_rise", "cell_fall") if name in tables]
                figures["clock_to_output"].append((pin, load, early, min(delays) if early else max(delays)))
            elif kind == "setup_rising" and not early:
                value = max(table_value(tables[name], templates, clock_slew, 0.0)
                            for name in ("rise_constraint", "fall_constraint") if name in tables)
                figures["setup"].append((pin, value))
    if set(figures["tree"]) != {"min_clock_tree_path", "max_clock_tree_path"}:
        sys.exit(f"{path}: no clock tree path on {clock}")
    return figures


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# TABLE TEXT
def table(head, rows):
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    line = lambda row: "  ".join(f"{str(value):<{width}}" if column == 0 else f"{str(value):>{width}}"
                                 for column, (value, width) in enumerate(zip(row, widths)))
    return [line(head), "-" * len(line(head))] + [line(row) for row in rows] + [""]


def main():
    parser = argparse.ArgumentParser(description="Clock tree tables from report_clock_tree.tcl")
    parser.add_argument("raw", nargs="+", help="raw reports of one revision, one per corner")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="the hand-off timing model of a corner")
    parser.add_argument("--signoff", help="the sign-off timing folder of the same layout, to compare latencies")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = {}
    for raw in args.raw:
        corner, clocks = parse_raw(raw)
        corners[corner] = clocks
    order = [corner for corner in CORNERS if corner in corners]
    models = dict(item.split("=", 1) for item in args.model)
    for corner in order:
        if corner not in models or not Path(models[corner]).is_file():
            sys.exit(f"no hand-off timing model for {corner}")

    text = [f"Clock tree of quagga_lsc, {args.revision} revision", "",
            "Latencies in ns, midway between the early and late arrival of the rising edge. They count",
            "from the ideal edge and hold the driving cell that the constraints put at the clock port;",
            "'root' is the arrival at the root buffer's input, which is that driving cell alone.", ""]

    # INSERTION DELAY
    rows = []
    for corner in order:
        for clock in ("core_clk", "link_clk"):
            found = corners[corner][clock]
            low, mean, high = spread([sink["latency"] for sink in found["sinks"]])
            rows.append([f"{clock} registers", CORNERS[corner], len(found["sinks"]), f"{found['roots'][0]:.3f}",
                         f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", f"{high - low:.3f}"])
        srams = corners[corner]["core_clk"]["macros"]
        if len(srams) != SRAM_CLOCKS or any(sram["latency"] is None for sram in srams):
            sys.exit(f"{corner}: {len(srams)} SRAM clock pins with a core_clk arrival, {SRAM_CLOCKS} expected")
        low, mean, high = spread([sram["latency"] for sram in srams])
        rows.append(["SRAM clock pins", CORNERS[corner], len(srams), f"{corners[corner]['core_clk']['roots'][0]:.3f}",
                     f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", f"{high - low:.3f}"])
    text.append("Insertion delay")
    text.extend(table(["sinks", "corner", "count", "root", "min", "mean", "max", "max-min"], rows))

    # SRAM CLOCK PINS
    first = corners[order[0]]["core_clk"]["macros"]
    rows = []
    for sram in sorted(first, key=lambda sram: sram["pin"]):
        latencies = [next(item["latency"] for item in corners[corner]["core_clk"]["macros"] if item["pin"] == sram["pin"])
                     for corner in order]
        rows.append([sram["pin"], sram["depth"]] + [f"{value:.3f}" for value in latencies])
    text.append("SRAM clock pins (core_clk)")
    text.extend(table(["pin", "levels"] + [CORNERS[corner] for corner in order], rows))

    # TREE
    rows = []
    masters = []
    for clock in ("core_clk", "link_clk"):
        found = corners[order[0]][clock]
        for corner in order[1:]:
            if len(corners[corner][clock]["stages"]) != len(found["stages"]):
                sys.exit(f"{clock}: the tree differs between corners")
        depths = [sink["depth"] for sink in found["sinks"]]
        stages = found["stages"]
        buffers = [stage for stage in stages if stage["kind"] in ("buffer", "inverter")]
        gates = [stage for stage in stages if stage["kind"] == "gate"]
        clones = [stage for stage in gates if stage["name"].startswith("clone_")]
        rows.append([clock, len(found["sinks"]), min(depths), max(depths), len(buffers),
                     len([stage for stage in stages if stage["kind"] == "inverter"]), len(gates) - len(clones),
                     len(clones)])
        counts = {}
        for stage in stages:
            key = (stage["master"], "clone" if stage["name"].startswith("clone_") else stage["kind"])
            counts[key] = counts.get(key, 0) + 1
        for (master, kind), count in sorted(counts.items()):
            masters.append([clock, master.replace("sky130_fd_sc_hd__", ""), kind, count])
    text.append("Tree (levels count every buffer, inverter and clock gate from the port to a register)")
    text.extend(table(["clock", "registers", "levels min", "levels max", "buffers", "inverters", "gates",
                       "gate clones"], rows))
    text.extend(table(["clock", "cell", "kind", "count"], masters))

    # REGIONS
    for corner in order:
        sinks = corners[corner]["core_clk"]["sinks"]
        rows = []
        spares = [SPARE_REGION] if any(sink["pin"].startswith(SPARE_REGION[1]) for sink in sinks) else []
        for title, prefixes in REGIONS + spares + [("all core_clk registers", ("",))]:
            members = [sink for sink in sinks if sink["pin"].startswith(prefixes)]
            if not members:
                sys.exit(f"{corner}: no core_clk register in region {title}")
            low, mean, high = spread([sink["latency"] for sink in members])
            xs = [sink["x"] for sink in members]
            ys = [sink["y"] for sink in members]
            rows.append([title, len(members), f"{min(xs):.0f}-{max(xs):.0f}", f"{min(ys):.0f}-{max(ys):.0f}",
                         f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", f"{high - low:.3f}"])
        counted = sum(row[1] for row in rows[:-1])
        if counted != len(sinks):
            sys.exit(f"{corner}: regions hold {counted} of {len(sinks)} core_clk registers")
        text.append(f"core_clk skew by region at {CORNERS[corner]} (regions by instance name)")
        text.extend(table(["region", "registers", "x (um)", "y (um)", "min", "mean", "max", "skew"], rows))

    # HAND-OFF MODELS
    rows = []
    outputs = []
    for corner in order:
        found = corners[corner]["core_clk"]
        figures = model_figures(models[corner], "core_clk", found["port_slew"])
        earliest = figures["tree"]["min_clock_tree_path"]
        latest = figures["tree"]["max_clock_tree_path"]
        low, mean, high = spread([sink["latency"] - found["roots"][0] for sink in found["sinks"]])
        middle = (earliest + latest) / 2
        tolerance = (latest - earliest) / 2
        verdict = "agrees" if abs(mean - middle) <= tolerance else "DIFFERS"
        rows.append([CORNERS[corner], f"{found['port_slew']:.3f}", f"{earliest:.3f}", f"{latest:.3f}",
                     f"{middle:.3f}", f"{mean:.3f}", f"{mean - middle:+.3f}", f"{tolerance:.3f}", verdict])
        groups = {}
        for pin, load, early, delay in figures["clock_to_output"]:
            entry = groups.setdefault((f"clock to output at {load:.3f} pF", port_group(pin)), dict(pins=set()))
            entry["pins"].add(pin)
            side = "early" if early else "late"
            entry[side] = min(entry.get(side, delay), delay) if early else max(entry.get(side, delay), delay)
        for pin, value in figures["setup"]:
            entry = groups.setdefault(("setup", port_group(pin)), dict(pins=set()))
            entry["pins"].add(pin)
            entry["early"] = min(entry.get("early", value), value)
            entry["late"] = max(entry.get("late", value), value)
        for (label, group), entry in sorted(groups.items()):
            outputs.append([CORNERS[corner], group, label, len(entry["pins"]), f"{entry['early']:.3f}",
                            f"{entry['late']:.3f}"])
    text.append("Hand-off models against the measured core_clk insertion delay, both from the clock port")
    text.append("(measured latency less the root arrival), at the port slew of the session")
    text.extend(table(["corner", "port slew", "model min", "model max", "model middle", "measured mean", "difference",
                       "tolerance", "verdict"], rows))
    text.append("Model figures related to core_clk, at the port slew of the session. Clock to output is the")
    text.append("earliest early and the latest late figure of the group; setup is the late figure at an ideal")
    text.append("data edge, least and most over the group.")
    text.extend(table(["corner", "port", "figure", "pins", "least", "most"], outputs))

    # SIGN-OFF SINKS
    # The sign-off session lists every register's latency, taken the same way.
    worst_difference = 0.0
    if args.signoff:
        text.append("Agreement with the sign-off session's register latencies (functional mode)")
        for corner in order:
            facts = Path(args.signoff) / "func" / CORNERS[corner] / "sta.tsv"
            if not facts.is_file():
                sys.exit(f"missing sign-off facts {facts}")
            theirs = {}
            for line in facts.read_text().splitlines():
                words = line.split("\t")
                if words[0] == "sink":
                    theirs[(words[1], words[2])] = float(words[3])
            # Sign-off sees no clock at the spare flops, whose gates' enables are tied low.
            ours = {(clock, sink["pin"]): sink["latency"] for clock in ("core_clk", "link_clk")
                    for sink in corners[corner][clock]["sinks"] if not sink["pin"].startswith("spare_")}
            common = [key for key in ours if key in theirs]
            difference = max((abs(ours[key] - theirs[key]) for key in common), default=0.0)
            worst_difference = max(worst_difference, difference)
            text.append(f"  {CORNERS[corner]}: {len(common)} of {len(ours)} registers other than spare flops, "
                        f"largest difference {difference:.4f} ns")
            if len(common) != len(ours):
                worst_difference = float("inf")
        text.append("")

    Path(args.out).write_text("\n".join(text) + "\n")
    if worst_difference > 0.0005:
        sys.exit("register latencies differ from the sign-off session's")
    if any(row[-1] == "DIFFERS" for row in rows):
        sys.exit("a hand-off model's clock tree path differs from the measured insertion delay")


if __name__ == "__main__":
    main()
