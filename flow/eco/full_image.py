"""Picture of the full tile's ECO region: round's M2 and M3 in pale colours,
and the metal and vias that full adds or removes (M1 to M5) in red."""

import sys

import klayout.db as db
import klayout.lay as lay

round_gds, full_gds, image_file = sys.argv[1:4]
window = db.DBox(50.0, 54.0, 82.0, 78.0)
changed_layers = [(19, 0), (20, 0), (21, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0)]

round_layout = db.Layout()
round_layout.read(round_gds)
full_layout = db.Layout()
full_layout.read(full_gds)
box = window.to_itype(full_layout.dbu)

# the XOR of every changed layer inside the window, on one layer of the full layout
xor_layer = full_layout.layer(250, 0)
for number, datatype in changed_layers:
    regions = []
    for layout in (round_layout, full_layout):
        top = layout.top_cell()
        index = layout.find_layer(number, datatype)
        region = db.Region(top.begin_shapes_rec(index)) & db.Region(box) if index is not None else db.Region()
        regions.append(region)
    full_layout.top_cell().shapes(xor_layer).insert(regions[0] ^ regions[1])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
cell_view = view.create_layout(False)
view.cellview(cell_view).layout().assign(full_layout)
view.cellview(cell_view).cell = view.cellview(cell_view).layout().top_cell()
view.max_hier()
style = {(20, 0): 0xb8c8d8, (30, 0): 0xe0b0b0, (250, 0): 0xc00000}
for (number, datatype), colour in style.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{cell_view + 1}"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(window)
view.save_image(image_file, 1200, 900)
print(f"{image_file}: {window}")
