#!/usr/bin/env python3
"""Draws a placed or routed DEF to a PNG for runs/ and the README."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: layout_picture.py DEF PNG [WIDTH]")
def_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2"
flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lefs = [f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
        f"{pdk}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
sram_lef = f"{pdk}/libs.ref/sg13g2_sram/lef"
lefs += [f"{sram_lef}/{name}" for name in sorted(os.listdir(sram_lef)) if name.endswith(".lef")]
lefs += [path for path in sys.argv[4:]]
for path in lefs:
    if not os.path.exists(path):
        sys.exit(f"layout_picture: {path} is missing")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width()) if box.width() > 0 else width
view.save_image(png_path, width, height)
if not os.path.exists(png_path) or os.path.getsize(png_path) == 0:
    sys.exit(f"layout_picture: {png_path} was not written")
