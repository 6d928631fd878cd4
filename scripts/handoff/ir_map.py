"""Static IR drop of one level per rail, from sign-off's solved voltages, as a report and a map.

Usage: python3 ir_map.py LEVEL IR_DIR LIMIT_MV OUT_DIR
"""
import csv
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

level, ir_dir, limit_mv, out_dir = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
os.makedirs(out_dir, exist_ok=True)

# Colour steps from no drop to the level's share of the limit, the last for anything above it
STEPS = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#fee090", "#fdae61", "#f46d43", "#d73027", "#7f0000"]
BINS = 140


def supply_of(net):
    with open(os.path.join(ir_dir, f"{net}.log")) as stream:
        match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", stream.read())
    if not match:
        sys.exit(f"IR_MAP FAIL: {net}.log gives no supply voltage")
    return float(match.group(1))


paths = sorted(glob.glob(os.path.join(ir_dir, "*.voltage.csv")))
if not paths:
    sys.exit(f"IR_MAP FAIL: no voltage file in {ir_dir}")
rails = [os.path.basename(path)[: -len(".voltage.csv")] for path in paths]
supplies = {net: supply_of(net) for net in rails}
nominal = max(supplies.values())

lines = [f"Static IR drop of {level} from {os.path.abspath(ir_dir)}",
         f"limit for this level {limit_mv:.1f} mV ({limit_mv / 10 / nominal:.2f}% of {nominal:.2f} V)", ""]
lines.append(f"{'rail':<6} {'nodes':>7} {'worst_mV':>9} {'worst_%':>8} {'mean_mV':>8} {'over_half':>9}  worst at (um)")
failures = []
for net, path in zip(rails, paths):
    nodes = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"IR_MAP FAIL: {path} has an unknown header {header}")
        for row in reader:
            drop = abs(float(row[5]) - supplies[net]) * 1000
            nodes.append((float(row[3]), float(row[4]), drop, row[0]))
    if not nodes:
        failures.append(f"{net}: no node in {path}")
        continue
    worst = max(nodes, key=lambda node: node[2])
    mean = sum(node[2] for node in nodes) / len(nodes)
    over_half = sum(1 for node in nodes if node[2] > limit_mv / 2)
    lines.append(f"{net:<6} {len(nodes):>7} {worst[2]:>9.3f} {100 * worst[2] / 1000 / nominal:>8.3f} "
                 f"{mean:>8.3f} {over_half:>9}  ({worst[0]:.1f}, {worst[1]:.1f}) {worst[3]}")
    if worst[2] > limit_mv:
        failures.append(f"{net}: {worst[2]:.3f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) over {limit_mv:.1f} mV")

    # Map
    # Each bin takes the worst node inside it, in colour steps of one eighth of the limit.
    x_low = min(node[0] for node in nodes)
    x_high = max(node[0] for node in nodes)
    y_low = min(node[1] for node in nodes)
    y_high = max(node[1] for node in nodes)
    size = max(x_high - x_low, y_high - y_low) / BINS or 1.0
    worst_bin = {}
    for x, y, drop, name in nodes:
        key = (int((x - x_low) / size), int((y - y_low) / size))
        worst_bin[key] = max(worst_bin.get(key, 0.0), drop)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    layers = [layout.layer(index + 1, 0) for index in range(len(STEPS))]
    for (column, row), drop in worst_bin.items():
        step = min(int(drop / limit_mv * (len(STEPS) - 1)), len(STEPS) - 1)
        box = db.DBox(x_low + column * size, y_low + row * size, x_low + (column + 1) * size, y_low + (row + 1) * size)
        top.shapes(layers[step]).insert(box)

    # Scale and title
    text_layer = layout.layer(100, 0)
    key_x = x_high + 20 * size
    span = y_high - y_low
    for index in range(len(STEPS)):
        y = y_low + index * span / len(STEPS)
        top.shapes(layers[index]).insert(db.DBox(key_x, y, key_x + 6 * size, y + span / len(STEPS) * 0.8))
        low = index * limit_mv / (len(STEPS) - 1)
        label = f"over {limit_mv:.0f} mV" if index == len(STEPS) - 1 else f"{low:.1f} mV"
        top.shapes(text_layer).insert(db.DText(label, key_x + 9 * size, y + span / len(STEPS) * 0.3))
    title = (f"{level} {net}: worst {worst[2]:.2f} mV ({100 * worst[2] / 1000 / nominal:.2f}%) "
             f"at ({worst[0]:.0f}, {worst[1]:.0f}) um, limit {limit_mv:.0f} mV")
    top.shapes(text_layer).insert(db.DText(title, x_low, y_high + 6 * size))
    top.shapes(text_layer).insert(db.DBox(x_low, y_high + 14 * size, key_x + 60 * size, y_high + 15 * size))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", f"{4 * size:.3f}")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("ir_map").cell_index(), index)
    view.clear_layers()
    for number, colour in enumerate(STEPS + ["#ffffff"]):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1 if number < len(STEPS) else 100}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = top.dbbox().enlarged(db.DVector(4 * size, 4 * size))
    view.zoom_box(box)
    picture = os.path.join(out_dir, f"ir_{level}_{net}.png")
    view.save_image(picture, 900, int(900 * box.height() / box.width()))
    lines.append(f"{'':<6} map {os.path.basename(picture)}")

lines.append("")
for failure in failures:
    lines.append(f"FAIL {failure}")
lines.append(f"IR_MAP FAIL: {len(failures)} rail(s)" if failures else "IR_MAP PASS")
with open(os.path.join(out_dir, f"ir_{level}.rpt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
