"""Streams a routed DEF to GDS, with the layouts of its cells, memories and blocks merged in."""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--prefix", default="", help="renames the design's via cells, so that a parent can merge it")
args = parser.parse_args()

for path in [args.def_file, args.map, *args.lef, *args.gds]:
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} is missing")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.produce_cell_outlines = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL: {args.def_file} has no cell {args.top}")

# The cells that the LEF views stand for are emptied and filled from their own layouts. Via cells keep what the
# DEF gave them.
placeholders = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        placeholders.add(cell.name)
for path in args.gds:
    layout.read(path)

empty = sorted(name for name in placeholders if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
if empty:
    sys.exit(f"FAIL: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

if args.prefix:
    for cell in layout.each_cell():
        if cell.name.startswith("VIA"):
            layout.rename_cell(cell.cell_index(), args.prefix + cell.name)

# only what the design uses
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
result.write(args.out)
print(f"{args.out}: {result.top_cell().name}, {result.cells()} cells")
