"""GDS stream of a routed layout"""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
parser.add_argument("--black-box", nargs="*", default=[], help="cells that have no layout and stay empty")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# read the DEF with the platform's layer map, cells as empty references
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.dbu = tech.dbu
layout.read(args.def_file, options)
print(f"stream: {args.def_file} read, {layout.cells()} cells")

# fill the cells with the kit's layouts
for name in args.gds:
    layout.read(name)
    print(f"stream: cells from {name}")

# every cell but the black boxes must have a layout
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: FAIL no top cell {args.top}")
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_ghost_cell():
        continue
    if cell.name in args.black_box:
        cell.ghost_cell = False
        print(f"stream: {cell.name} stays empty")
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: FAIL no layout for {', '.join(sorted(missing))}")

# keep only the top and what it calls
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

layout.write(args.out)
print(f"stream: {args.out} written")
