"""Picture of a routed level from its GDS, small enough to commit.

Usage: python3 route_picture.py GDS IMAGE [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, image = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

# IHP SG13G2 layers, drawn bottom up
layers = [
    ("Metal2", 10, "#4f8fd8"),
    ("Metal3", 30, "#3cb44b"),
    ("Metal4", 50, "#e6a23c"),
    ("Metal5", 67, "#c03a8c"),
    ("TopMetal1", 126, "#8c6d3c"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()

for name, number, color in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

# Cell outlines of the macros
boundary = lay.LayerPropertiesNode()
boundary.source = "189/0"
boundary.frame_color = 0x000000
boundary.fill_color = 0xffffff
boundary.dither_pattern = 1
boundary.name = "prBoundary"
view.insert_layer(view.end_layers(), boundary)

view.zoom_fit()
box = view.box()
view.save_image(image, width, int(width * box.height() / box.width()))
