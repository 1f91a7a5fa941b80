"""Stream out: the routed DEF with the cells' and blocks' own GDS merged in."""
import sys

import klayout.db as db

tech_file, def_file, gds_file, top, lef_list, gds_list, allow_empty = sys.argv[1:8]

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_list.split()

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# The DEF reader draws each cell from its LEF. Those outlines go, and the
# real layouts come from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for file in gds_list.split():
    layout.read(file)

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = tuple(allow_empty.split())
for cell in output.each_cell():
    if cell.is_empty():
        if cell.name.startswith(allowed):
            print(f"empty cell {cell.name}: no GDS, allowed")
        else:
            print(f"ERROR: empty cell {cell.name}")
            errors += 1
for cell in output.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

output.write(gds_file)
print(f"{gds_file}: {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
