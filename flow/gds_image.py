"""Layout picture of a level from its GDS: M2 to M4, so that the SRAMs show as gaps."""
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()

# GDS layer and colour; everything else hidden
style = {
    (20, 0): 0xc8d4e0,
    (30, 0): 0xd08080,
    (40, 0): 0x6f9f6f,
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in style
    if key in style:
        properties.frame_color = style[key]
        properties.fill_color = style[key]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
outline = view.active_cellview().cell.dbbox()
width = 1000
height = max(100, round(width * outline.height() / outline.width()))
view.resize(width, height)
view.zoom_box(outline)
view.save_image(image_file, width, height)
