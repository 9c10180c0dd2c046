#!/usr/bin/env python3
"""Merge a routed DEF with the cell layouts into one GDS"""

import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the layouts of its cells.")
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("gds_file", help="GDS to write")
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the DEF layer map")
parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, read for vias and cell sizes")
parser.add_argument("--cells", action="append", default=[], help="GDS file of cell layouts")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
args = parser.parse_args()

# Read the DEF with the technology's layer map. The LEF files are named with
# full paths, because the technology file counts them from the DEF's folder
# and a DEF read from elsewhere would silently lose its vias. The cells'
# LEF gives only their sizes, which turned and flipped cells need, and the
# cells stay empty until their layouts are read.
technology = kdb.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 2
options.warn_level = 1
layout = kdb.Layout()
layout.dbu = technology.dbu
print(f"merge_gds: reading {args.def_file}")
layout.read(args.def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"merge_gds: expected one top cell in {args.def_file}, found {len(top_cells)}")
top = top_cells[0]
used = {layout.cell(index).name for index in top.called_cells()}

# Fill the cells that the DEF placed with their layouts
for path in args.cells:
    print(f"merge_gds: reading {path}")
    layout.read(path)

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_subcells()
        cell.delete()

# Check that every placed cell has a layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            print(f"merge_gds: {cell.name} has no layout, as allowed")
if empty:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(empty)))

# Write the GDS without a date, so that the same layout gives the same file
os.makedirs(os.path.dirname(os.path.abspath(args.gds_file)), exist_ok=True)
save_options = kdb.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.gds_file, save_options)
print(f"merge_gds: wrote {args.gds_file} with {len(used)} cell types under {top.name}")
