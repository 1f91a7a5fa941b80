"""A copy of a GDS with one small rectangle added on one layer of its top cell."""
import sys

import klayout.db as db

source, copy, top, layer_name = sys.argv[1:5]
layer, datatype = (int(field) for field in layer_name.split("/"))

layout = db.Layout()
layout.read(source)
cell = layout.cell(top)
if cell is None:
    raise SystemExit(f"no cell {top} in {source}")
index = layout.layer(layer, datatype)

# The rectangle goes on the free spot nearest the die center, so that it
# neither lies under nor touches a shape of the same layer and the XOR
# sees the whole of it.
side = int(round(0.2 / layout.dbu))
step = int(round(1.0 / layout.dbu))
center = cell.bbox().center()
spots = sorted(((dx, dy) for dx in range(-40, 41) for dy in range(-40, 41)), key=lambda spot: spot[0] ** 2 + spot[1] ** 2)
for dx, dy in spots:
    box = db.Box(center.x + dx * step, center.y + dy * step, center.x + dx * step + side, center.y + dy * step + side)
    if cell.begin_shapes_rec_touching(index, box.enlarged(1, 1)).at_end():
        break
else:
    raise SystemExit(f"no free spot on {layer_name} within 40 um of the center")

cell.shapes(index).insert(box)
layout.write(copy)
print(f"{copy}: {box.width() * layout.dbu:.3f} um square on {layer_name} at "
      f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um")
