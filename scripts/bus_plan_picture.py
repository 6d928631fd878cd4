"""Picture of the routed chip with each long bus in its own colour, from bus_plan.tcl's shapes.

Usage: python3 bus_plan_picture.py SHAPES IMAGE [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, image = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Bus groups by the start of the bus name, drawn in this order
groups = [
    ("converter", "converter pads to capture", "#8c564b"),
    ("broadcast S0 to S1", "broadcast S0 to S1", "#d62728"),
    ("broadcast S1", "broadcast S1 to the lanes", "#ff7f0e"),
    ("store bus", "store buses", "#2ca02c"),
    ("readout", "readout to the SPI bridge and MISO", "#1f77b4"),
    ("SPI bridge", "SPI bridge to the arbiters", "#9467bd"),
]
boxes = {"die": ("#000000", None), "lane": ("#b0b0b0", "#eeeeee"), "sram": ("#404040", "#9a9a9a"),
         "fence": ("#606060", None)}

layout = db.Layout()
top = layout.create_cell("bus_plan")
units = 1000.0
source = "unknown database"
wires = {}
outlines = {}
with open(shapes_path) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "units":
            units = float(fields[1])
        elif fields[0] == "source":
            source = fields[1]
        elif fields[0] == "wire":
            name, layer, *ends = fields[1:]
            wires.setdefault(name, []).append([int(value) for value in ends])
        elif fields[0] == "box":
            kind, name, *corners = fields[1:]
            outlines.setdefault(kind, []).append((name, [int(value) for value in corners]))
if not wires or "die" not in outlines:
    sys.exit(f"{shapes_path} holds no wires or no die")
layout.dbu = 1.0 / units

layer_styles = []


def new_layer(name, frame, fill, dither):
    index = layout.layer(len(layer_styles) + 1, 0)
    layer_styles.append((len(layer_styles) + 1, name, frame, fill, dither))
    return index


for kind in ("lane", "sram", "fence", "die"):
    frame, fill = boxes[kind]
    layer = new_layer(kind, frame, fill or frame, 0 if fill else 1)
    for name, (x0, y0, x1, y1) in outlines.get(kind, []):
        top.shapes(layer).insert(db.Box(x0, y0, x1, y1))

# Wires are drawn 8 um wide so that a single bit shows at the picture's scale
half = int(4 * units)
die = outlines["die"][0][1]
legend_x = die[2] + int(100 * units)
legend_y = die[3] - int(100 * units)
step = int(140 * units)
unmatched = set(wires)
for prefix, label, colour in groups:
    layer = new_layer(label, colour, colour, 0)
    for name, segments in wires.items():
        if not name.startswith(prefix):
            continue
        unmatched.discard(name)
        for x0, y0, x1, y1 in segments:
            top.shapes(layer).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                            max(x0, x1) + half, max(y0, y1) + half))
    top.shapes(layer).insert(db.Box(legend_x, legend_y - int(60 * units), legend_x + int(100 * units), legend_y))
    top.shapes(layer).insert(db.Text(label, legend_x + int(140 * units), legend_y - int(50 * units)))
    legend_y -= step
if unmatched:
    sys.exit(f"buses without a colour: {', '.join(sorted(unmatched))}")

# Key to the boxes
for kind, label in (("sram", "SRAM (top and lanes)"), ("lane", "lane"), ("fence", "placement fence")):
    frame, fill = boxes[kind]
    layer = new_layer(f"key {kind}", frame, fill or frame, 0 if fill else 1)
    top.shapes(layer).insert(db.Box(legend_x, legend_y - int(60 * units), legend_x + int(100 * units), legend_y))
    top.shapes(layer).insert(db.Text(label, legend_x + int(140 * units), legend_y - int(50 * units)))
    legend_y -= step

# Title
layer = new_layer("title", "#000000", "#000000", 0)
top.shapes(layer).insert(db.Text(f"Long buses of kariba_chip, {source}", die[0], die[3] + int(60 * units)))

# A blank frame round the key, so that the fit takes in its labels
layer = new_layer("key frame", "#ffffff", "#ffffff", 1)
top.shapes(layer).insert(db.Box(die[2] + int(50 * units), die[1], die[2] + int(1600 * units),
                                die[3] + int(160 * units)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "60")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("bus_plan").cell_index(), index)
view.clear_layers()
for number, name, frame, fill, dither in layer_styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = top.dbbox().enlarged(db.DVector(40, 40))
view.zoom_box(box)
view.save_image(image, width, int(width * box.height() / box.width()))
print(f"bus plan picture: {sum(len(segments) for segments in wires.values())} wire segments "
      f"of {len(wires)} buses, {len(outlines.get('sram', []))} SRAMs, written to {image}")
