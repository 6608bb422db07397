# ============================================================================
# layout_image.py
# PNG of a placed or routed top from its DEF
# ============================================================================

# klayout -zz -rd layout=DEF -rd lefs="LEF ..." -rd out=PNG [-rd width=1600]
#         [-rd wires="M4 M5 M6 M7"] -r layout_image.py

import pya

width = int(globals().get("width", "1600"))
wires = globals().get("wires", "").split()
wire_colors = [0xc04040, 0x40a040, 0xd09020, 0x8050c0]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_blockages = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell and macro outlines, and the named routing layers if any, so that the
# floorplan reads at this size
for layer in view.each_layer():
    name = layer.source
    routed = [wire for wire in wires if name.startswith(wire + ".") or name.startswith(wire + " ")]
    layer.visible = "OUTLINE" in name or bool(routed)
    layer.frame_color = 0x303030
    layer.fill_color = 0x4a78b0
    layer.dither_pattern = 1
    if routed:
        color = wire_colors[wires.index(routed[0]) % len(wire_colors)]
        layer.frame_color = color
        layer.fill_color = color
        layer.dither_pattern = 0

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, width, height)
