"""Layout picture of a placed level: cells, macros, M5 straps and pins."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(def_file, options, "", True)
view.max_hier()

# Cells as outlines, macros by their M4 obstruction, the M5 straps and the
# ECO blockage, everything else hidden. Dither 0 is solid, 1 hollow.
style = {
    "OUTLINE": (0x4a6c8f, 0x4a6c8f, 1),
    "M4.OBS": (0xb03030, 0xe8a0a0, 0),
    "M5": (0xa0a0a0, 0xd0d0d0, 0),
    "PLACEMENT_BLK": (0xe0a000, 0xe0a000, 5),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split(" ")[0]
    properties.visible = name in style
    if name in style:
        frame, fill, pattern = style[name]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
width = 800
outline = view.active_cellview().cell.dbbox()
height = max(100, round(width * outline.height() / outline.width()))
view.resize(width, height)
view.zoom_box(outline.enlarged(outline.width() / 100, outline.height() / 100))
view.save_image(image_file, width, height)
