"""DC electromigration of one level's power grid against the technology LEF."""

import csv
import math
import os
import sys
from collections import defaultdict

import odb

# Shapes are looked up in square bins of this side, in um
BIN = 20.0
# The solver's via nodes sit on each layer's own node grid, up to a few um off the via
VIA_REACH = 2.0

# Limits
# DCCURRENTDENSITY AVERAGE is in mA per um of width on routing layers. The kit gives it per cut
# on cut layers (Via1 0.4, TopVia1 1.4, TopVia2 10 mA), which is how it is read here.
def read_limits(lef_path):
    limits = {}
    layer = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    return limits


def net_of(path):
    name = os.path.basename(path)
    stem = name[: -len(".current.csv")]
    return stem.split(".")[-1]


# Shapes of one supply net, in um
# Straps, rings and rails are special wires. The supply pins of cells and macros count too,
# because the solver puts nodes on them (a lane's TopMetal1 pins at the chip).
def net_shapes(block, net):
    units = block.getDbUnitsPerMicron()
    wires = defaultdict(list)
    vias = defaultdict(list)

    def box_um(box):
        return (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)

    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                # The via's own metal on its two layers joins the segments beside it
                via = sbox.getBlockVia() or sbox.getTechVia()
                x, y = sbox.getViaXY()
                cut_layer, cuts = None, 0
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "CUT":
                        cut_layer = layer.getName()
                        cuts += 1
                    else:
                        wires[layer.getName()].append(((x + box.xMin()) / units, (y + box.yMin()) / units,
                                                       (x + box.xMax()) / units, (y + box.yMax()) / units))
                vias[cut_layer].append((box_um(sbox), cuts))
            else:
                wires[sbox.getTechLayer().getName()].append(box_um(sbox))
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getType() == "ROUTING":
                wires[layer.getName()].append(box_um(rect))
    return wires, vias


def index(boxes, grow=0.0):
    bins = defaultdict(list)
    for entry in boxes:
        box = entry[0] if isinstance(entry[0], tuple) else entry
        for i in range(int((box[0] - grow) // BIN), int((box[2] + grow) // BIN) + 1):
            for j in range(int((box[1] - grow) // BIN), int((box[3] + grow) // BIN) + 1):
                bins[(i, j)].append(entry)
    return bins


def near(bins, x, y):
    return bins.get((int(x // BIN), int(y // BIN)), [])


def inside(box, x, y, slack=0.001):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def main():
    block = odb.read_db(odb.dbDatabase.create(), os.environ["ODB"]).getChip().getBlock()
    tech = block.getDataBase().getTech()
    limits = read_limits(os.environ["TECH_LEF"])
    failures = []
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    say(f"Grid electromigration of {block.getName()} ({os.path.basename(os.environ['ODB'])}), "
        f"limits from {os.path.basename(os.environ['TECH_LEF'])}")
    summary = {}
    for path in os.environ["CURRENTS"].split():
        net_name = net_of(path)
        net = block.findNet(net_name)
        if net is None:
            failures.append(f"{net_name}: no such net in the database")
            continue
        wires, vias = net_shapes(block, net)
        wire_bins = {layer: index(boxes) for layer, boxes in wires.items()}
        via_bins = {layer: index(entries, VIA_REACH) for layer, entries in vias.items()}
        unmatched = []
        rows = 0
        terminals = 0
        worst = {}
        with open(path) as stream:
            reader = csv.reader(stream)
            next(reader)
            for row in reader:
                rows += 1
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                amps = abs(float(row[6]))
                if layer0 == layer1:
                    # A cell's terminal joins its rail node off the axes, or from a point on no
                    # grid shape. That resistor is the Metal1 pin itself, not a grid segment.
                    bins = wire_bins.get(layer0, {})
                    ends = [[box for box in near(bins, x, y) if inside(box, x, y)] for x, y in ((x0, y0), (x1, y1))]
                    if layer0 == "Metal1" and ((x0 != x1 and y0 != y1) or not all(ends)):
                        terminals += 1
                        continue
                    if x0 == x1 and y0 == y1:
                        continue
                    across = abs(x1 - x0) >= abs(y1 - y0)

                    def width_of(box):
                        return (box[3] - box[1]) if across else (box[2] - box[0])

                    widths = [width_of(box) for box in ends[0] if box in ends[1]]
                    if not widths and all(ends):
                        # A run over two abutting shapes takes the narrower of the two
                        widths = [min(max(map(width_of, ends[0])), max(map(width_of, ends[1])))]
                    if not widths:
                        unmatched.append(row)
                        continue
                    # The widest shape alone is taken, which is pessimistic where shapes overlap
                    width = max(widths)
                    layer, size, unit = layer0, width, "um"
                    load = 1000 * amps / width
                else:
                    lower = tech.findLayer(layer0)
                    upper = tech.findLayer(layer1)
                    if lower.getRoutingLevel() > upper.getRoutingLevel():
                        lower, upper = upper, lower
                        x0, y0, x1, y1 = x1, y1, x0, y0
                    cut = lower.getUpperLayer().getName()
                    # The via is looked for around the upper node first
                    cuts = []
                    for x, y in ((x1, y1), (x0, y0)):
                        cuts = [count for box, count in near(via_bins.get(cut, {}), x, y)
                                if inside(box, x, y, VIA_REACH)]
                        if cuts:
                            break
                    if not cuts:
                        unmatched.append(row)
                        continue
                    layer, size, unit = cut, min(cuts), "cuts"
                    load = 1000 * amps / size
                limit = limits.get(layer)
                if limit is None:
                    failures.append(f"{net_name}: {layer} has no DCCURRENTDENSITY in the LEF")
                    limits[layer] = math.inf
                    continue
                ratio = load / limit
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, amps, size, unit, row)
                if ratio > 1:
                    failures.append(
                        f"{net_name} {layer} at ({row[1]} {row[2]}): {1000 * amps:.3f} mA over "
                        f"{size:g} {unit} is {100 * ratio:.0f}% of the limit")

        say("")
        say(f"{net_name}: {rows} resistors from {os.path.basename(path)}, {terminals} of them cell terminals")
        say(f"{'layer':<10} {'current_mA':>10} {'size':>8} {'unit':<5} {'limit':>7} {'use_%':>6}  place (um)")
        for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
            ratio, amps, size, unit, row = worst[layer]
            say(f"{layer:<10} {1000 * amps:>10.3f} {size:>8g} {unit:<5} {limits[layer]:>7g} "
                f"{100 * ratio:>6.1f}  {row[1]} {row[2]}")
            summary[(net_name, layer)] = ratio
        # A resistor whose shape cannot be found would be a current left unchecked
        if unmatched:
            top = max(unmatched, key=lambda row: abs(float(row[6])))
            failures.append(
                f"{net_name}: {len(unmatched)} resistors match no shape in the database, the largest "
                f"{1000 * abs(float(top[6])):.3f} mA from {top[0]} ({top[1]} {top[2]}) to {top[3]} "
                f"({top[4]} {top[5]})")

    if not summary:
        failures.append("no current was checked")
    say("")
    for failure in failures[:50]:
        say(f"FAIL {failure}")
    if len(failures) > 50:
        say(f"FAIL and {len(failures) - 50} more")
    verdict = f"GRID_EM FAIL: {len(failures)} check(s)" if failures else "GRID_EM PASS"
    say(verdict)
    with open(os.environ["REPORT"], "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.stdout.flush()
    # openroad -python reports a SystemExit as a traceback, so the status is set directly
    os._exit(1 if failures else 0)


main()
