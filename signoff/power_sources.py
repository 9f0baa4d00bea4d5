#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ROW_HEIGHT = 2.72
NETS = ("VGND", "VPWR")  # order of the met5 straps in each pair, from the south


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set\s+(\w+)\s+([-\d.]+)\s*(;.*)?$", line.strip())
        if found:
            settings[found[1]] = float(found[2])
    return settings


# STRAPS
# The grid lays each pair of met5 straps from the core bottom at the strap
# offset and pitch, as long as a strap fits inside the core. The core bottom
# follows the floorplan script, which keeps rows on the base revision's grid.
def strap_centres(settings, die_bottom):
    core_bottom = settings["core_margin_y"] + ROW_HEIGHT * math.ceil(die_bottom / ROW_HEIGHT - 1e-6)
    core_top = settings["die_top"] - settings["core_margin_y"]
    width = settings["top_strap_width"]
    step = width + settings["top_strap_spacing"]
    centres = {net: [] for net in NETS}
    y = core_bottom + settings["top_strap_offset"]
    while y + (len(NETS) - 1) * step + width / 2 <= core_top + 1e-6:
        for index, net in enumerate(NETS):
            centres[net].append(y + index * step)
        y += settings["top_strap_pitch"]
    return centres


# FEED POINTS
# The chip feeds every strap at both ends, half a strap width in from the
# west and east die edges.
def sources_block(settings, die_bottom):
    inset = settings["top_strap_width"] / 2
    west, east = inset, settings["die_width"] - inset
    lines = ["[power.sources]"]
    for net, centres in sorted(strap_centres(settings, die_bottom).items()):
        lines.append(f"{net} = [")
        lines += [f'    ["met5", {west:.2f}, {y:.2f}], ["met5", {east:.2f}, {y:.2f}],' for y in centres]
        lines.append("]")
    return "\n".join(lines) + "\n"


def replace_block(text, block):
    found = re.search(r"^\[power\.sources\]\n.*?(?=^\s*$|\Z)", text, re.S | re.M)
    if not found:
        raise SystemExit("power_sources: no [power.sources] table to replace")
    return text[:found.start()] + block + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description="Writes the supply feed points of a revision from the floorplan settings.")
    parser.add_argument("config", help="sign-off configuration whose [power.sources] table is written")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--die-bottom", type=float, default=0.0, help="um; 40 for the strip revision")
    parser.add_argument("--check", action="store_true", help="only fail if the table differs")
    args = parser.parse_args()

    path = Path(args.config)
    text = path.read_text()
    updated = replace_block(text, sources_block(read_settings(args.settings), args.die_bottom))
    if args.check:
        if updated != text:
            print(f"power_sources: the [power.sources] table of {path} does not follow {args.settings}")
            return 1
        return 0
    path.write_text(updated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
