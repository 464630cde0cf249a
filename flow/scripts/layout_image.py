import pya

# LEF AND DEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.load_layout(defin, options, True)
view.max_hier()

# LAYERS
# Cell outlines, blockages and pins only, since wires and cell internals would hide the placement.
# The signal pins are the M5 pins on the north and south edges.
colors = {"OUTLINE": 0x5070c0, "PLACEMENT_BLK": 0xe08030, "M5.PIN": 0xc02020}

# A routed layout shows its upper signal layers instead of the blockages.
if globals().get("routed") == "1":
    colors = {"M2": 0xd8d8e8, "M3": 0xb8c8e0, "M4": 0x60a060, "M5": 0xc08040, "M6": 0xa050c0,
              "M5.PIN": 0xc02020}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split()[0]
    if name in colors:
        node.visible = True
        node.fill_color = colors[name]
        node.frame_color = colors[name]
        node.dither_pattern = 1 if name == "OUTLINE" else 5
        node.width = 3 if name == "M5.PIN" else 1
    else:
        node.visible = False
    layers.next()

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_fit()
view.save_image(out, int(width), int(int(width) * box.height() / box.width()))
