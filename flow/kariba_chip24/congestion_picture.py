"""Congestion map from the boxes that congestion_boxes.tcl writes.

Usage: python3 congestion_picture.py BOXES IMAGE
"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image = sys.argv[1:]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {}
with open(boxes_file) as lines:
    for line in lines:
        name, *values = line.split()
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[name]).insert(db.DBox(*(float(value) for value in values)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()


# Usage from pale yellow (up to 10%) to dark red (over 90%)
def usage_color(percent):
    level = min(percent, 100) / 100.0
    red = 255 if level < 0.6 else int(255 - 155 * (level - 0.6) / 0.4)
    green = int(240 * (1.0 - level))
    blue = int(160 * max(0.0, 0.3 - level) / 0.3)
    return (red << 16) | (green << 8) | blue


order = ["die"] + sorted(name for name in layers if name.startswith("usage_")) + ["macro"]
for name in order:
    if name not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0"
    if name == "die":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
    elif name == "macro":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x3c5a8c
        properties.transparent = True
        properties.width = 2
    else:
        color = usage_color(int(name[6:]))
        properties.fill_color = color
        properties.frame_color = color
    properties.dither_pattern = 1 if name == "macro" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = view.box()
width = 700
view.save_image(image, width, int(width * box.height() / box.width()))
print("classes: " + ", ".join(f"{name} {top.shapes(layers[name]).size()}" for name in order if name in layers))
