# GDS merge

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default="")
arguments = parser.parse_args()

# Read the DEF with the cells' layouts
# The map file puts each DEF purpose on the kit's layers. Cells whose layout is in the
# GDS files are taken from there, never from their LEF abstracts.
config = db.LEFDEFReaderConfiguration()
config.map_file = arguments.map
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_layout_files = arguments.cells
config.macro_resolution_mode = 2
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
print(f"gds: reading {arguments.def_file}", flush=True)
layout.read(arguments.def_file, options)

top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"gds: expected one top cell, found {[cell.name for cell in top_cells]}")
top = top_cells[0]

# Check that every placed cell has a layout
empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not (arguments.allow_empty and re.fullmatch(arguments.allow_empty, child.name)):
        empty.append(child.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Count the pins on each layer
# The decks read pins from datatype 2 and their names from datatype 25.
pins = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype in (2, 25):
        count = top.shapes(index).size()
        if count:
            pins[f"{info.layer}/{info.datatype}"] = count
print(f"gds: top-level pin shapes and labels by layer: {pins}")
if not any(key.endswith("/2") for key in pins) or not any(key.endswith("/25") for key in pins):
    sys.exit("gds: the top cell has no pin shapes or no pin labels")

# Write the merged layout
layout.write(arguments.out)
print(f"gds: wrote {arguments.out} with {top.child_instances()} instances in {top.name}")
