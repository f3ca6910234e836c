#!/usr/bin/env python3
"""Draws a routed DEF to a PNG with the cells whose names match PATTERN marked in red, each mark MARK um wide so
that it shows at the picture's scale. Extra LEFs (a partition's abstract at the top) follow --lef."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--pattern", required=True, help="regular expression that a marked cell's name matches")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--mark", type=float, default=12.0)
args = parser.parse_args()

pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2"
flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lefs = [f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
        f"{pdk}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
sram_lef = f"{pdk}/libs.ref/sg13g2_sram/lef"
lefs += [f"{sram_lef}/{name}" for name in sorted(os.listdir(sram_lef)) if name.endswith(".lef")]
lefs += args.lef
for path in lefs + [args.def_path]:
    if not os.path.exists(path):
        sys.exit(f"mark_picture: {path} is missing")
pattern = re.compile(args.pattern)

# marked cells from the DEF's components: name, master and placed origin, in database units
text = open(args.def_path).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not components:
    sys.exit(f"mark_picture: {args.def_path} has no UNITS or COMPONENTS")
scale = int(units.group(1))
new = []
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
    name, master, rest = match.groups()
    name = name.replace("\\", "")
    if not pattern.search(name):
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
    if place:
        new.append((name, master, int(place.group(1)) / scale, int(place.group(2)) / scale))
if not new:
    sys.exit(f"mark_picture: the DEF holds no cell named like {args.pattern}")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.def_path, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marks = layout.layer(db.LayerInfo(1000, 0, "marked_cells"))
half = args.mark / 2
for _, _, x, y in new:
    top.shapes(marks).insert(db.DBox(x - half, y - half, x + half, y + half))
view.add_missing_layers()
properties = None
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer == 1000:
        properties = node
        node.fill_color = 0xff0000
        node.frame_color = 0xff0000
        node.dither_pattern = 0
        view.set_layer_properties(iterator, node)
    iterator.next()
if properties is None:
    sys.exit("mark_picture: the mark layer did not load")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width()) if box.width() > 0 else args.width
view.save_image(args.png, args.width, height)
if not os.path.exists(args.png) or os.path.getsize(args.png) == 0:
    sys.exit(f"mark_picture: {args.png} was not written")
print(f"mark_picture: {len(new)} cells marked in {args.png}")
