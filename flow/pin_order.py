#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

STRIP = 40.0            # um ceded along the south edge by the strip revision
NORTHERN_SHARE = 0.85   # west and east pins stay in this share of both revisions' edges
PIN_MARGIN = 20.0       # um between a pin range and the edge or macro that bounds it
ROW_PIN_PITCH = 4.6     # um, ten met2 tracks
SITE_WIDTH = 0.46
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}
LAYER_OF_EDGE = {"south": "met2", "north": "met2", "west": "met3", "east": "met3"}


def bus(name, high, low):
    step = -1 if high > low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# PORT GROUPS
# West and east groups are listed from north to south, south and north ones
# from west to east.
CHANNELS = bus("chan_en", 0, 95) + ["chan_pre"] + bus("chan_en", 96, 191)
ROWS = bus("row_sel", 0, 15) + ["row_dis"]
PIXELS = (bus("pix_data", 47, 24) + ["pix_valid", "pix_sof", "pix_sol", "pix_ready", "link_clk", "link_rst_n"]
          + bus("pix_data", 23, 0))
SCAN = ["scan_mode", "scan_en"] + [port for chain in range(8) for port in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
AHB = (bus("ahb_hrdata", 31, 0)
       + ["ahb_hreadyout", "ahb_hresp", "core_clk", "core_rst_n", "ahb_hsel", "ahb_htrans[1]", "ahb_htrans[0]", "ahb_hwrite"]
       + bus("ahb_hsize", 2, 0) + ["ahb_hready"] + bus("ahb_haddr", 15, 0) + bus("ahb_hwdata", 31, 0))


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*(;.*)?$", line.strip())
        if found:
            settings[found[1]] = found[2].strip("{}")
    return settings


def macro_size(lef, master):
    found = re.search(rf"MACRO\s+{master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.S)
    return float(found[1]), float(found[2])


def nearest_track(value, layer):
    offset, pitch = TRACKS[layer]
    return offset + pitch * round((value - offset) / pitch)


def spread(ports, first, last, layer):
    if len(ports) == 1:
        return [(ports[0], nearest_track((first + last) / 2, layer))]
    step = (last - first) / (len(ports) - 1)
    return [(port, nearest_track(first + index * step, layer)) for index, port in enumerate(ports)]


def snap_down(value):
    return SITE_WIDTH * math.floor(value / SITE_WIDTH + 1e-6)


# MIDDLE GAP
# The frame-buffer row is laid from the east core edge westwards exactly as
# the floorplan script places it, and the row pins stand in the wide gap
# between the two green banks.
def middle_gap(settings, width, core_right):
    east_edge = core_right
    gaps = [float(settings["frame_buffer_gap"])] * 5
    gaps[2] = float(settings["frame_buffer_middle_gap"])
    edges = []
    for gap in gaps + [0.0]:
        west_edge = snap_down(east_edge - width)
        edges.append((west_edge, west_edge + width))
        east_edge = west_edge - gap
    return edges[3][1], edges[2][0]


def pin_order(settings, sram_lefs):
    die_width = float(settings["die_width"])
    die_top = float(settings["die_top"])
    core_left = float(settings["core_margin_x"])
    core_right = die_width - core_left
    core_top = die_top - float(settings["core_margin_y"])
    frame_buffer_width, frame_buffer_height = macro_size(sram_lefs[0], "sky130_sram_2kbyte_1rw1r_32x512_8")
    frame_buffer_bottom = float(settings["frame_buffer_top"]) - frame_buffer_height
    gain_top = float(settings["gain_top"])
    lowest = max(STRIP + (1 - NORTHERN_SHARE) * (die_top - STRIP), (1 - NORTHERN_SHARE) * die_top)

    # SOUTH EDGE
    # One slot per pin over the whole core width, chan_pre in the middle.
    slot = (core_right - core_left) / len(CHANNELS)
    placed = [("south", port, nearest_track(core_left + (index + 0.5) * slot, "met2")) for index, port in enumerate(CHANNELS)]

    # NORTH EDGE
    gap_left, gap_right = middle_gap(settings, frame_buffer_width, core_right)
    first = nearest_track((gap_left + gap_right) / 2 - ROW_PIN_PITCH * (len(ROWS) - 1) / 2, "met2")
    placed += [("north", port, first + index * ROW_PIN_PITCH) for index, port in enumerate(ROWS)]

    # WEST EDGE
    # Pixel port beside the input stage above the gain row, scan pins beside
    # the gain row.
    placed += [("west", port, y) for port, y in spread(PIXELS, core_top - PIN_MARGIN, gain_top + PIN_MARGIN, "met3")]
    placed += [("west", port, y) for port, y in spread(SCAN, gain_top - PIN_MARGIN, lowest + PIN_MARGIN, "met3")]

    # EAST EDGE
    placed += [("east", port, y) for port, y in spread(AHB, frame_buffer_bottom - PIN_MARGIN, lowest + PIN_MARGIN, "met3")]
    return placed


def main():
    parser = argparse.ArgumentParser(description="Writes the pin order file from the floorplan settings.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                     "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"))
    parser.add_argument("-o", "--output", help="file to write; standard output without it")
    args = parser.parse_args()

    lines = [f"# Generated by flow/pin_order.py from {args.settings}: edit those, not this file",
             "# edge  layer  position_um  port"]
    for edge, port, position in pin_order(read_settings(args.settings), [args.lef]):
        lines.append(f"{edge:<6} {LAYER_OF_EDGE[edge]}  {position:9.2f}  {port}")
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
