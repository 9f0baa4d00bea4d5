#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
MARGIN_WORDS = ("clock uncertainty", "clock reconvergence pessimism", "library ", "output external delay",
                "time borrowed", "time given")
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v] )?\s*(.*?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
PIN = re.compile(r"^(\S+) \(([^)]*)\)$")

# TABLES
# Name, sections of the raw report, mode, corner, path filter and rows kept.
# A filter of None keeps every path.
TABLES = [
    ("core_clk, register to register", ["core_clk"], "func", "ss", None, 5),
    ("link_clk, register to register", ["link_clk"], "func", "ss", None, 5),
    ("Clock crossings under max_delay", ["crossings_link_core", "crossings_core_link"], "func", "ss",
     lambda path: path["group"] == "path delay", 5),
    ("Pixel port (pix_*)", ["port_pix_in", "port_pix_out"], "func", "ss", None, 5),
    ("AHB port (ahb_*)", ["port_ahb_in", "port_ahb_out"], "func", "ss", None, 5),
    ("Channel port (chan_*)", ["port_chan_out"], "func", "ss", None, 5),
    ("Row port (row_*)", ["port_row_out"], "func", "ss", None, 5),
    ("Scan ports (scan_*)", ["port_scan_in", "port_scan_out"], "func", "ss", None, 5),
    ("core_rst_n recovery", ["port_core_rst_n"], "func", "ss", lambda path: path["role"] == "recovery", 5),
    ("Shift mode, worst setup of each path group", ["worst_setup"], "shift", "ss", None, None),
    ("Hold, functional mode", ["worst_hold"], "func", "ff", None, 5),
    ("Hold, shift mode", ["worst_hold"], "shift", "ff", None, 5),
]
READ_LEGS = [
    ("read_sram_capture", "SRAM dout0 to capture flops"),
    ("read_capture_bus", "capture flops to read bus (rd_data)"),
    ("read_bus_output", "read bus to output bus (bus_data)"),
    ("read_output_plane", "output bus to channel plane registers"),
]


def parse_raw(path):
    """{(mode, corner): {section: [path]}} of one raw report."""
    text = Path(path).read_text()
    header = re.match(r"REPORT mode (\S+) corner (\S+)", text)
    if not header:
        sys.exit(f"{path}: no REPORT line, the session did not finish")
    sections = {}
    for chunk in re.split(r"^SECTION ", text, flags=re.M)[1:]:
        name, _, body = chunk.partition("\n")
        paths = [parse_path(block) for block in re.split(r"^(?=Startpoint: )", body, flags=re.M)
                 if block.startswith("Startpoint: ")]
        if not paths:
            sys.exit(f"{path}: section {name} holds no path")
        sections[name] = paths
    return (header.group(1), header.group(2)), sections


def description(lines, key):
    """The name after 'key:' and the words in parentheses below it."""
    for at, line in enumerate(lines):
        if line.startswith(key + ":"):
            rest = line[len(key) + 1:].strip()
            name, _, kind = rest.partition(" (")
            kind = kind.rstrip(")")
            if not kind and at + 1 < len(lines) and lines[at + 1].strip().startswith("("):
                kind = lines[at + 1].strip()[1:-1]
            return name, kind
    raise ValueError(f"no {key} in report")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse_path(block):
    lines = block.splitlines()
    start, start_kind = description(lines, "Startpoint")
    end, end_kind = description(lines, "Endpoint")
    group = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:"))
    side = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Type:"))
    slack = float(re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, flags=re.M).group(1))
    role_match = re.match(r"(\w+) check", end_kind)
    role = role_match.group(1) if role_match else ("output" if "output port" in end_kind else "setup")

    arrival_lines, required_lines = [], []
    target = arrival_lines
    arrival = required = None
    for line in lines:
        total = TOTAL.match(line)
        if total:
            if total.group(2) == "data arrival time" and arrival is None:
                arrival = float(total.group(1))
                target = required_lines
            elif total.group(2) == "data required time" and required is None:
                required = float(total.group(1))
                target = []
            continue
        entry = LINE.match(line)
        if entry and not entry.group(3).startswith("slack"):
            target.append((float(entry.group(1)), float(entry.group(2)), entry.group(3)))
        elif target is required_lines and re.match(r"^\s+(-?\d+\.\d+)\s+\S", line):
            # a reference pin shown with its time alone
            time, text = line.split(None, 1)
            target.append((0.0, float(time), text.strip()))

    figures = split_arrival(arrival_lines, start, start_kind)
    figures.update(split_required(required_lines))
    figures["budget"] = figures.pop("capture_edge") - figures["launch_edge"]
    figures["skew"] = figures["capture_latency"] - figures["launch_latency"]
    figures["external"] = figures.pop("external_in") + figures.pop("external_out")
    sram = any("sky130_sram" in text for _, _, text in arrival_lines + required_lines
               if instance_of(text.split(" ")[0]) in (start, end))
    path = dict(start=start, end=end, start_kind=start_kind, end_kind=end_kind, group=group, side=side,
                role=role, slack=slack, arrival=arrival, required=required, sram=sram, **figures)
    check_sum(path)
    return path


def split_arrival(lines, start, start_kind):
    launch_edge = lines[0][1] if lines[0][2].startswith("clock ") and "edge" in lines[0][2] else 0.0
    external_in = 0.0
    if any(text == "input external delay" for _, _, text in lines):
        at = next(i for i, (_, _, text) in enumerate(lines) if text == "input external delay")
        before = lines[at - 1][1] if at else launch_edge
        external_in = lines[at][1] - before
        launch_clock = before
        previous = None
    else:
        at = next(i for i, (_, _, text) in enumerate(lines) if text.startswith(start + "/"))
        launch_clock = lines[at][1]
        previous = start
    cell = wire = 0.0
    time = lines[at][1]
    for _, next_time, text in lines[at + 1:]:
        step = next_time - time
        time = next_time
        pin = PIN.match(text)
        name, kind = (pin.group(1), pin.group(2)) if pin else (text, "")
        if kind == "in":
            cell += step
            previous = None
        elif kind == "out":
            wire += step
        elif instance_of(name) is not None and instance_of(name) == previous:
            cell += step
        else:
            wire += step
            previous = instance_of(name)
    return dict(launch_edge=launch_edge, launch_latency=launch_clock - launch_edge, external_in=external_in,
                cell=cell, wire=wire)


def split_required(lines):
    first = lines[0]
    if first[2] in ("max_delay", "min_delay"):
        capture_edge, clock_time, rest = first[1], first[1], lines[1:]
    else:
        capture_edge = first[1]
        clock_time = capture_edge
        rest = []
        for at, (_, time, text) in enumerate(lines[1:], start=1):
            if text.startswith(MARGIN_WORDS):
                rest = lines[at:]
                break
            clock_time = time
    margin = external_out = 0.0
    for step, _, text in rest:
        if text == "output external delay":
            external_out -= step
        else:
            margin += step
    return dict(capture_edge=capture_edge, capture_latency=clock_time - capture_edge, margin=margin,
                external_out=external_out)


def check_sum(path):
    """The parts must add up to the slack that the timer gives."""
    if path["side"] == "max":
        path["check"] = -path["margin"]
        total = path["budget"] + path["skew"] - path["external"] - path["cell"] - path["wire"] - path["check"]
    else:
        path["check"] = path["margin"]
        total = path["cell"] + path["wire"] + path["external"] - path["skew"] - path["budget"] - path["check"]
    if abs(total - path["slack"]) > 0.002:
        sys.exit(f"{path['start']} to {path['end']}: parts add up to {total:.4f} ns, slack is {path['slack']:.4f} ns")


# SIGN-OFF REPORTS
def signoff_slacks(folder, mode, corner, side):
    report = Path(folder) / mode / CORNERS[corner] / ("setup.rpt" if side == "max" else "hold.rpt")
    if not report.is_file():
        sys.exit(f"missing sign-off report {report}")
    found = {}
    for block in re.split(r"^(?=Startpoint: )", report.read_text(), flags=re.M):
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        start, _ = description(lines, "Startpoint")
        end, _ = description(lines, "Endpoint")
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, flags=re.M)
        if slack:
            found[(start, end)] = float(slack.group(1))
    return report, found


# TABLE TEXT
COLUMNS = [("slack", 8), ("budget", 8), ("skew", 7), ("cell", 7), ("wire", 7), ("ext", 6), ("check", 6)]


def rows_text(paths):
    width_start = max(len("start"), *(len(path["start"]) for path in paths))
    width_end = max(len("end"), *(len(path["end"]) for path in paths))
    head = f"{'start':<{width_start}}  {'end':<{width_end}}" + "".join(f"{name:>{width + 1}}" for name, width in COLUMNS)
    lines = [head + "  note", "-" * (len(head) + 6)]
    for path in paths:
        values = [path["slack"], path["budget"], path["skew"], path["cell"], path["wire"], path["external"],
                  path["check"]]
        text = f"{path['start']:<{width_start}}  {path['end']:<{width_end}}"
        text += "".join(f"{value:>{width + 1}.3f}" for value, (_, width) in zip(values, COLUMNS))
        notes = []
        if path["sram"]:
            notes.append("SRAM estimate")
        if path["role"] not in ("setup", "hold", "output"):
            notes.append(path["role"])
        if path["group"] == "path delay":
            notes.append("max_delay" if path["side"] == "max" else "min_delay")
        lines.append((text + "  " + ", ".join(notes)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tables of the worst paths from report_paths.tcl")
    parser.add_argument("raw", nargs="+", help="raw reports of one revision, one per mode and corner")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--signoff", help="the sign-off timing folder of the same layout, to compare slacks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = {}
    for raw in args.raw:
        key, sections = parse_raw(raw)
        reports[key] = sections

    text = [f"Worst paths of quagga_lsc, {args.revision} revision", "",
            "Figures in ns. skew is the capture clock latency minus the launch clock latency; ext is the",
            "port's input or output delay; check is the library setup or hold time with the clock",
            "uncertainty, less the reconvergence pessimism. budget is the time between launch and capture",
            "edges, or the max_delay bound. Rows marked SRAM estimate rest on typical-only SRAM views",
            "derated by 10%.", ""]
    shown = []

    def table(title, mode, corner, paths, preface=None):
        if not paths:
            sys.exit(f"{title}: no path in {mode} mode at {corner}")
        side = paths[0]["side"]
        text.append(f"{title} ({mode}, {CORNERS[corner]}, {'setup' if side == 'max' else 'hold'})")
        if preface:
            text.append(preface)
        text.extend(rows_text(paths))
        text.append("")
        shown.extend((mode, corner, path) for path in paths)

    for title, names, mode, corner, keep, count in TABLES:
        if (mode, corner) not in reports:
            sys.exit(f"no raw report of {mode} mode at {corner}")
        sections = reports[(mode, corner)]
        paths = []
        for name in names:
            if name not in sections:
                sys.exit(f"{title}: section {name} missing in {mode} mode at {corner}")
            paths.extend(sections[name])
        paths = [path for path in paths if keep is None or keep(path)]
        paths.sort(key=lambda path: path["slack"])
        table(title, mode, corner, paths[:count] if count else paths)

    for corner, label in (("ss", "setup"), ("ff", "hold")):
        sections = reports[("func", corner)]
        paths = []
        for name, leg in READ_LEGS:
            if name not in sections:
                sys.exit(f"frame-buffer read: section {name} missing at {corner}")
            paths.append(min(sections[name], key=lambda path: path["slack"]))
        legs = "; ".join(f"{index + 1} {leg}" for index, (_, leg) in enumerate(READ_LEGS))
        table(f"Frame-buffer read, worst {label} of each leg", "func", corner, paths, f"legs in order: {legs}")

    if args.signoff:
        text.append("Agreement with the sign-off reports (paths in both, largest slack difference)")
        worst_difference = 0.0
        for mode, corner, side in (("func", "ss", "max"), ("shift", "ss", "max"), ("func", "ff", "min"),
                                   ("shift", "ff", "min")):
            report, slacks = signoff_slacks(args.signoff, mode, corner, side)
            ours = {(path["start"], path["end"]): path["slack"] for shown_mode, shown_corner, path in shown
                    if (shown_mode, shown_corner) == (mode, corner)}
            common = [key for key in ours if key in slacks]
            difference = max((abs(ours[key] - slacks[key]) for key in common), default=0.0)
            worst_difference = max(worst_difference, difference)
            text.append(f"  {report.parent.parent.name} {report.parent.name} {report.name}: "
                        f"{len(common)} of {len(slacks)} paths, {difference:.4f} ns")
        text.append("")
        if worst_difference > 0.0005:
            Path(args.out).write_text("\n".join(text) + "\n")
            sys.exit(f"slacks differ from the sign-off reports by up to {worst_difference:.4f} ns")

    Path(args.out).write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
