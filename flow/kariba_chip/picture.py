# Kariba-COR chip: PNG of a DEF, for the run records
# klayout -zz -r flow/kariba_chip/picture.py -rd def_file=FILE.def -rd lefs="A.lef B.lef" -rd png=FILE.png
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Outlines and routing only, so that macros and cell rows stay readable
colors = {"OUTLINE": 0x202020, "Metal2": 0x3070d0, "Metal3": 0x30a050, "Metal4": 0xc09020,
          "Metal5": 0xb03080, "TopMetal1": 0xd06020, "TopMetal2": 0x8060c0}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index())
    name = info.name or ""
    match = next((key for key in colors if name.startswith(key)), None)
    node.visible = match is not None
    if match:
        node.frame_color = colors[match]
        node.fill_color = colors[match]
        node.dither_pattern = 1 if match == "OUTLINE" else 5
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(png, 1200, 1200)
