#!/usr/bin/env python3
"""Draws a routing heatmap of flow/route_trial.tcl over the die, its macros and keep-out, to a PNG."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: heatmap_picture.py HEATMAP_CSV OUTLINES PNG")
csv_path, outline_path, png_path = sys.argv[1:]
for path in (csv_path, outline_path):
    if not os.path.exists(path):
        sys.exit(f"heatmap_picture: {path} is missing")

# usage of the most used layer in each routing cell, in steps
STEPS = [(50.0, "#fff3b0"), (70.0, "#ffc04d"), (85.0, "#ff7a00"), (100.0, "#d40000"), (100.01, "#5a0000")]

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("heatmap")
layers = {name: layout.layer(index, 0) for index, name in enumerate([s[1] for s in STEPS] + ["die", "macro", "keepout"])}


def box(values):
    x0, y0, x1, y1 = (float(v) for v in values)
    return db.DBox(x0, y0, x1, y1)


with open(outline_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("die", "macro", "keepout"):
            sys.exit(f"heatmap_picture: unparsed outline line {line!r}")
        top.shapes(layers[fields[0]]).insert(box(fields[1:]))

cells = 0
with open(csv_path) as handle:
    header = handle.readline()
    if not header.startswith("x0,y0,x1,y1"):
        sys.exit(f"heatmap_picture: {csv_path} has no heatmap header")
    for line in handle:
        fields = line.strip().split(",")
        if len(fields) != 5:
            sys.exit(f"heatmap_picture: unparsed heatmap line {line!r}")
        value = float(fields[4])
        colour = None
        for threshold, name in STEPS:
            if value >= threshold:
                colour = name
        if colour:
            top.shapes(layers[colour]).insert(box(fields[:4]))
        cells += 1
if not cells:
    sys.exit(f"heatmap_picture: {csv_path} holds no routing cell")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
styles = {"die": ("#000000", 1), "macro": ("#b8c4e0", 0), "keepout": ("#606060", 2)}
names = {layout.get_info(layer).layer: name for name, layer in layers.items()}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name = names[props.source_layer]
    colour, pattern = styles.get(name, (name, 0))
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = pattern
    view.set_layer_properties(node, props)
    node.next()
view.max_hier()
view.zoom_fit()
width = 1200
bbox = top.dbbox()
view.save_image(png_path, width, int(width * bbox.height() / bbox.width()))
if not os.path.exists(png_path) or os.path.getsize(png_path) == 0:
    sys.exit(f"heatmap_picture: {png_path} was not written")
print(f"heatmap_picture: {cells} routing cells drawn to {png_path}")
