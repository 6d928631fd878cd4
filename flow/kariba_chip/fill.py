# Fill for the sealed chip GDS, with the kit's own fill rules
# The kit's fill macros run flat over the whole die, which takes far too long at this size. Their
# rule text is read from the PDK at run time and run hierarchically on several threads.
# klayout -n sg13g2 -zz -r fill.py -rd output=OUT.gds -rd threads=N -rd core=X0,Y0,X1,Y1
#   [-rd areas=A,B] IN.gds
# The areas are the kit's fill macros by name (Metal, TopMetal, ActGatP) and FEOL, this script's
# own Activ and GatPoly fill. The chip takes Metal, TopMetal and FEOL. The kit's Activ and GatPoly
# fill keeps 1 um from any NWell, so it stays out of the rows, and it ran single-threaded for over
# half an hour on the chip without ending.
#
# FEOL fill
# Without fill the chip reads Activ 34.1% and GatPoly 11.9% of the die (own read of the sealed GDS
# that the sign-off of 2f75804 took), against the kit's 35% and 15% (AFil.g, GFil.g). The lanes
# hold 19.7% GatPoly on their own and their rows are full, so the fill goes where no cell stands:
# the core ring's band between the core and the pad cells, the gaps between the bond pads, and
# the macros' halos. Every cell instance but the seal ring, and the seal ring's own shapes, are
# kept out with a margin of 1.6 um, more than any of the fill spacing rules (AFil.c 1.1, AFil.d
# 1.0, GFil.d 1.1, GFil.e 1.1) with room for a cell's NWell to overhang its outline. Activ fill
# goes in the core (the halos), the core ring's band and the outer half of the strip between the
# seal ring and the bond pads, as the kit's Activ squares of 3.4 um at a 5 um pitch, each crossed
# by two GatPoly bars. GatPoly bars of 5 x 1.4 um at 7.5 x 2.5 um fill the room between and
# beside the bond pads. With GatPoly beside the pads alone, at the kit's 10 x 2.5 um, that chip
# read 13.9% in sign-off. Now the fill adds 129,460 um2 of Activ and 294,264 um2 of GatPoly, for
# 36.0% and 16.2% (the kit's density deck on this script's output).
import html
import os
import pathlib
import re
import time

import pya

macros = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/macros"

try:
    selected = areas.split(",")
except NameError:
    selected = ["Metal", "TopMetal", "FEOL"]


def feol_fill(layout, top):
    started = time.time()
    um = 1.0 / layout.dbu
    die = top.bbox()
    core_box = pya.Box(*[round(float(v) * um) for v in core.split(",")])
    margin = round(1.6 * um)

    keep_out = pya.Region()
    seal = pya.Region()
    for inst in top.each_inst():
        box = inst.bbox()
        if box.width() > die.width() // 2:
            # Drawn layers only: its boundary layer (39/4) covers the whole die
            for layer in layout.layer_indices():
                if layout.get_info(layer).datatype == 0:
                    seal.insert(pya.RecursiveShapeIterator(layout, layout.cell(inst.cell_index), layer))
            continue
        keep_out.insert(box)
    # The top's own front-end shapes and fill blockages, if any (its boundary and its wires are
    # left out: neither bars front-end fill)
    feol = {(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0),
            (46, 0), (1, 23), (5, 23)}
    for layer in layout.layer_indices():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) in feol:
            keep_out.insert(top.shapes(layer))
    seal.merge()
    # Inside the seal ring: the largest piece of the die that the ring leaves
    inside = (pya.Region(die) - seal).merged()
    inside = max(inside.each(), key=lambda polygon: polygon.area())
    allowed = (pya.Region(inside) - keep_out.merged().sized(margin) - seal.sized(margin)).merged()

    core_and_ring = pya.Region(core_box.enlarged(round(36 * um), round(36 * um)))
    # The outer half of the strip between the seal ring (34 um inside the die edge) and the bond
    # pads (70 um inside)
    outer_strip = pya.Region(die) - pya.Region(die.enlarged(round(-52 * um), round(-52 * um)))
    activ_zone = allowed & (core_and_ring + outer_strip)
    poly_zone = allowed - activ_zone.sized(margin)

    def pattern(name, shapes):
        cell = layout.create_cell(name)
        for (layer, datatype), box in shapes:
            cell.shapes(layout.layer(layer, datatype)).insert(pya.DBox(*box).to_itype(layout.dbu))
        return cell

    # Two GatPoly bars cross every Activ square, 0.35 um past its sides (GFil.j asks 0.18) and
    # 0.9 um apart (GFil.c 0.8), as the kit's own fill lays GatPoly over Activ
    activ_cell = pattern("FEOL_FILL_ACTIV", [((1, 22), (0.8, 0.8, 4.2, 4.2)),
                                             ((5, 22), (0.45, 0.9, 4.55, 2.05)),
                                             ((5, 22), (0.45, 2.95, 4.55, 4.1))])
    poly_cell = pattern("FEOL_FILL_GATPOLY", [((5, 22), (1.25, 0.55, 6.25, 1.95))])
    for cell, zone, width, height in ((activ_cell, activ_zone, 5.0, 5.0),
                                      (poly_cell, poly_zone, 7.5, 2.5)):
        footprint = pya.Box(0, 0, round(width * um), round(height * um))
        top.fill_region(zone, cell.cell_index(), footprint,
                        pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                        None, None, pya.Vector(), None)
    added = {}
    for name, layer in (("Activ", (1, 22)), ("GatPoly", (5, 22))):
        region = pya.Region(top.begin_shapes_rec(layout.layer(*layer)))
        added[name] = region.area() / um / um
    print("fill FEOL: %.0f um2 of Activ, %.0f um2 of GatPoly, %.0f s" % (
        added["Activ"], added["GatPoly"], time.time() - started), flush=True)


# Metal fill distances
# The kit's Metal fill keeps 1.5 um (Metal1, Metal2) and 2.0 um (Metal3 to Metal5) from drawn
# metal, which its rules allow down to 0.42 um (MnFil.b). Inside the lanes, whose routing leaves
# few gaps that wide, it added about 3% of Metal2, and windows of 800 um that hold lane area
# stayed under the 25% that MnFil.h asks for (sign-off drc: 9 windows on Metal2, 6 on Metal3 and
# Metal4, 8 on Metal5; 19.6% of Metal2 and fill at worst, own read). At 0.5 um on every metal the
# worst windows read 25.5% (Metal2) and 26.7% (Metal3), but the empty south-west quadrant then
# took Metal4 and Metal5 over the 60% global limit (60.8%, 65.8%); at 0.8 um Metal5 read 58.7%.
# So each metal gets its own: the rule's minimum where the lanes' windows are short, more room
# where the global limit binds.
METAL_DISTANCES = {"m1": 1.5, "m2": 0.42, "m3": 0.45, "m4": 0.8, "m5": 1.2}


def metal_distances(rules):
    def distance(match):
        return f"{match.group(1)}{METAL_DISTANCES[match.group(2)]}"
    changed, count = re.subn(r"('distance_(m[1-5])' => )[0-9.]+", distance, rules)
    if count != 5:
        raise SystemExit(f"fill: found {count} of the Metal fill's five distances")
    return changed


# The front-end fill goes first: it keeps out of every instance, and the metal fill adds its own
if "FEOL" in selected:
    feol_fill(pya.CellView.active().layout(), pya.CellView.active().layout().top_cell())

for area in selected:
    if area == "FEOL":
        continue
    started = time.time()
    source = (macros / f"sg13g2_filler_{area}.lym").read_text()
    rules = html.unescape(re.search(r"<text>(.*)</text>", source, re.S).group(1))
    if area == "Metal":
        rules = metal_distances(rules)
    macro = pya.Macro()
    macro.interpreter = pya.Macro.DSLInterpreter
    macro.dsl_interpreter = "drc-dsl"
    macro.text = f"deep\nthreads({threads})\n{rules}"
    macro.run()
    print(f"fill {area}: {time.time() - started:.0f} s", flush=True)

# Metal2 top-up
# The kit's Metal fill places its squares on one grid for the whole die, so a gap between two
# lane wires takes a square only where a grid point happens to fall. Over the lanes' logic that
# left Metal2 and fill at 19 to 20% in most 100 um tiles, and the two windows of 800 um over the
# lanes' crossing under the 25% of M2Fil.h. A second pass puts 1 um squares into what is left,
# with the grid's origin moved for every gap, keeping 0.42 um to wires, to the first pass's fill
# and between squares (M2Fil.c, M2Fil.b). The free area is found on tiles, each cut 0.21 um
# short of its edges so that squares of two tiles keep the same 0.42 um. On the chip of 2f75804
# it adds 119,578 squares and takes the two windows to 27.7% and 28.6% (own read), and the kit's
# density deck finds no window under 25% on any metal.
def metal2_topup(layout, top):
    started = time.time()
    um = 1.0 / layout.dbu
    seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
    inside = seal.holes()

    tiles = pya.TilingProcessor()
    tiles.threads = int(threads)
    tiles.tile_size(200.0, 200.0)
    tiles.tile_origin(0.0, 0.0)
    tiles.tile_border(1.5, 1.5)
    tiles.input("inside", inside)
    for name, layer in (("wires", (10, 0)), ("filled", (10, 22)), ("nofill", (10, 23)),
                        ("slit", (10, 24)), ("trans", (26, 0)), ("blocked", (160, 0))):
        tiles.input(name, layout, top.cell_index(), layout.layer(*layer))
    free = pya.Region()
    tiles.output("free", free)
    tiles.queue(
        "var keep = round(0.42 / _dbu); "
        "var cut = round(0.21 / _dbu); "
        "_output(free, (inside & _tile.sized(-cut)) - wires.sized(keep, 2) - filled.sized(keep, 2)"
        " - trans.sized(round(1.0 / _dbu), 2) - nofill - slit - blocked)")
    tiles.execute("Metal2 top-up")

    # Three passes, each with the grid's origin picked again for every gap that is left
    square = layout.create_cell("Met2_T_SQUARE")
    square.shapes(layout.layer(10, 22)).insert(pya.Box(0, 0, round(um), round(um)))
    scratch = layout.create_cell("Met2_T_SCRATCH")
    pitch = round(1.42 * um)
    keep = round(0.42 * um)
    for _ in range(3):
        scratch.fill_region(free, square.cell_index(), pya.Box(0, 0, round(um), round(um)),
                            pya.Vector(pitch, 0), pya.Vector(0, pitch), None)
        placed = pya.Region(scratch.begin_shapes_rec(layout.layer(10, 22)))
        free -= placed.sized(keep, keep, 2)

    # The origin is picked per piece of a gap, not per gap, so two pieces of one gap can put
    # squares closer than 0.42 um. Both squares of such a pair are dropped.
    close = placed.space_check(keep).polygons().sized(1)
    placed = placed.not_interacting(close)
    layout.prune_cell(scratch.cell_index(), -1)
    squares = layout.create_cell("Met2_T_FILL_CELL")
    squares.shapes(layout.layer(10, 22)).insert(placed)
    top.insert(pya.CellInstArray(squares.cell_index(), pya.Trans()))
    print("fill Metal2 top-up: %d squares, %.0f um2, %.0f s" % (
        placed.count(), placed.area() / um / um, time.time() - started), flush=True)


if "Metal" in selected:
    metal2_topup(pya.CellView.active().layout(), pya.CellView.active().layout().top_cell())

layout = pya.CellView.active().layout()
layout.write(output)
