import argparse
import os
import re
import sys

import klayout.db as db

METAL_LAYERS = (67, 68, 69, 70, 71, 72)  # li1 to met5
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL LAYOUTS
macros = {}
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)\s.*?^\s*CLASS\s+(\w+)", lef.read(), re.M | re.S))
libraries = []
cells = {}
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        cells.setdefault(cell.name, cell)

# DEF WITH CELL LAYOUTS
# The LEF files are named here by absolute path, since KLayout takes a
# relative one from the DEF's folder. Every macro takes its drawn cell from
# the GDS files in place of its abstract.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = sorted((placed & macros.keys()) - cells.keys())
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# SRAM LAYOUTS
# KLayout leaves the SRAMs as their LEF abstracts, whose macros have no
# FOREIGN statement, though it takes every standard cell from the GDS. A
# placed block without poly is therefore filled with its GDS cell and the
# tree below it.
poly = layout.layer(66, 20)
replaced = []
for name in sorted(placed):
    cell = layout.cell(name)
    if macros.get(name) != "BLOCK" or not cell.bbox(poly).empty():
        continue
    cell.clear()
    cell.copy_tree(cells[name])
    replaced.append(name)

# PIN SHAPES
copied = 0
for layer in METAL_LAYERS:
    source = layout.find_layer(layer, PIN_DATATYPE)
    if source is None:
        continue
    target = layout.layer(layer, DRAWING_DATATYPE)
    top.shapes(target).insert(top.shapes(source))
    copied += top.shapes(source).size()

layout.write(args.out)
print(f"merge_gds: {top.child_instances()} instances of {len(placed)} cells, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
print(f"merge_gds: abstracts replaced by GDS cells: {', '.join(replaced) or 'none'}")
