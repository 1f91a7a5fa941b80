"""Faulty copy of the top GDS for the check's self-test: the unit emptied
and one tile instance removed."""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
layout.cell("bgs_splat_slice").clear()

top = layout.cell("urchin_bgs")
tiles = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name == "bgs_tile"]
tiles[0].delete()

layout.write(target)
print(f"{target}: bgs_splat_slice empty, {len(tiles) - 1} bgs_tile instances")
