"""GDS of a routed level: its DEF streamed with the platform's layer map, cell layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[], help="cell and block layouts")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The reader looks for relative LEF paths beside the DEF, so every path is
# made absolute first.
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False

# Every cell is left empty here and takes its layout from the GDS files,
# so that the cells stay instances of the library's own layouts.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# cell layouts
# A cell that is already filled, such as a standard cell inside a block's
# GDS that the top uses too, keeps its first layout.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, merge)

empty = []
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            continue
        empty.append(cell.name)

if empty:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(empty)))

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(args.out)
print(f"merge_gds: {top.name} written to {args.out} with {layout.cells()} cells")
