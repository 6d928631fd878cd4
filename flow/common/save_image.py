"""Picture of a placed level from the boxes that place_picture.tcl writes, small enough to commit.

Usage: python3 save_image.py BOXES IMAGE
"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image = sys.argv[1:]

# Classes in drawing order, with fill colors; a unit not listed here is drawn in gray
colors = {
    "die": "#ffffff",
    "logic": "#c8c8c8",
    "flop": "#808080",
    "macro": "#3c5a8c",
    "buffer": "#000000",
    "pin": "#e01010",
}
palette = ["#e69f00", "#56b4e9", "#009e73", "#d55e00", "#cc79a7", "#0072b2", "#f0e442"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
numbers = {}
with open(boxes_file) as lines:
    for line in lines:
        name, *values = line.split()
        if name not in layers:
            numbers[name] = len(layers) + 1
            layers[name] = layout.layer(numbers[name], 0)
        x0, y0, x1, y1 = (float(value) for value in values)
        top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()

units = sorted(name for name in layers if name not in colors)
order = ["die", "logic", "flop"] + units + ["buffer", "macro", "pin"]
for name in order:
    if name not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0"
    color = colors.get(name) or palette[units.index(name) % len(palette)]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = 0x000000 if name in ("die", "macro") else int(color[1:], 16)
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = view.box()
width = 700
view.save_image(image, width, int(width * box.height() / box.width()))
print("classes: " + ", ".join(f"{name} {top.shapes(layers[name]).size()}" for name in order if name in layers))
