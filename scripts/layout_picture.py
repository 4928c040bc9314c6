# ============================================================================
# layout_picture.py
# Small PNG of a placed or routed level
# ============================================================================

# Run by klayout -zz -r, with design, lefs, tech, png and width given by -rd.

import os
import pya

width = int(globals().get("width", "640"))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The kit's technology maps LEF and DEF layers to its GDS numbers, so its
# layer colours apply. Its paths are relative to the flow, so the layer
# properties and the LEF list are given here. Cells are drawn from their LEF
# geometry, because their FOREIGN statements would leave empty frames.
technology = pya.Technology()
technology.load(tech)

options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.dbu = 0.001
lefdef.macro_resolution_mode = 1
lefdef.produce_obstructions = True
lefdef.obstructions_suffix = ".OBS"
lefdef.obstructions_datatype = 3
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(design, options, True)
view.load_layer_props(os.path.join(os.path.dirname(tech), technology.layer_properties_file))

# ----------------------------------------------------------------------------
# Layers shown
# ----------------------------------------------------------------------------

# Cells, seen by their M1 pins, form a grey field, and macros and tiles
# show by their M4 obstructions. M3, M4 and M7 are drawn whole, and M6 and
# M9 by their outlines only, so that the floorplan stays visible at this
# size. Keys are (GDS layer, datatype),
# values colour and fill.
solid, hollow = 0, 1
styles = {
    (19, 251): (0x7f7f7f, solid),
    (40, 3):   (0xa9c4e4, solid),
    (30, 0):   (0x9bbb59, solid),
    (40, 0):   (0x8064a2, solid),
    (60, 0):   (0xc0504d, hollow),
    (70, 0):   (0x4bacc6, solid),
    (90, 0):   (0x2e8b57, hollow),
}
layout = view.cellview(0).layout()

iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    key = None
    if properties.layer_index() >= 0:
        info = layout.get_info(properties.layer_index())
        key = (info.layer, info.datatype)
    properties.visible = key in styles
    if key in styles:
        colour, fill = styles[key]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = fill
        properties.transparent = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

box = view.cellview(0).cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.resize(width, height)
view.max_hier()
view.zoom_box(box)
view.save_image(png, width, height)
print(f"Wrote {png}, {width} x {height} pixels")
