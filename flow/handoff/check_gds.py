"""Cells and partition instances of a level's hand-off GDS.

Usage: check_gds.py GDS LEVEL [PARTITION_GDS=INSTANCES ...]
"""
import os
import sys

import klayout.db as db

gds_file, level = sys.argv[1:3]
partitions = [argument.rsplit("=", 1) for argument in sys.argv[3:]]
memories = ("fakeram_256x64", "fakeregfile_64x64", "fakeram7_64x28")
failures = 0


def result(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    failures += not ok


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        result(False, f"read: {path}: {error}")
        return None
    return layout


def signature(layout, cell):
    """Shapes by layer and child instances. The merge reads a kit cell once
    from every file that holds it, so a shape may appear twice, and only
    the set of shapes is compared."""
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.add((info.layer, info.datatype, shape.to_s()))
    children = sorted((layout.cell(i.cell_index).name, i.trans.to_s(), i.size()) for i in cell.each_inst())
    return shapes, children


layout = read(gds_file)
if layout is None:
    print("FAIL 1 checks")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
result(tops == [level], f"top cells: {' '.join(tops[:6])}, {level} expected")

# The kit has no layout for the SRAMs.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
others = [name for name in empty if name not in memories]
result(not others, f"empty cells: {len(empty)}, {len(others)} other than the SRAMs {' '.join(others[:6])}".rstrip())

top = layout.cell(level)
for path, expected in partitions:
    name = os.path.basename(path).rsplit(".", 1)[0]
    placed = sum(1 for inst in top.each_inst() if layout.cell(inst.cell_index).name == name) if top else 0
    result(placed == int(expected), f"instances: {placed} of {name} in {level}, {expected} expected")

    part = read(path)
    if part is None:
        continue
    changed = [cell.name for cell in part.each_cell()
               if layout.cell(cell.name) is None or signature(part, cell) != signature(layout, layout.cell(cell.name))]
    result(not changed, f"merge: {part.cells()} cells of {path}, {len(changed)} changed or missing "
           f"{' '.join(changed[:6])}".rstrip())

if failures:
    print(f"FAIL {failures} checks")
    sys.exit(1)
print("PASS every check")
