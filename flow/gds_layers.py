"""Layers that differ between two GDS streams, with the layers below M1 held fixed."""
import collections
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

# ASAP7 layers by number, named as in $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp
BASE = {1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect",
        13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 29: "V0.LABEL", 31: "PLACEMENT_BLK", 88: "SDT",
        97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT", 235: "Die Area"}
METAL = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
         55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}

# The .lyp lists SDT, the threshold implants and the marker layers after V9.
# The cells or the DEF reader draw them, so a metal-only change must leave
# them as they are and they count with the base. V0.LABEL and PLACEMENT_BLK
# are named in the .lyt only.

if len(sys.argv) != 5:
    print("usage: gds_layers.py A.gds B.gds TOPCELL REPORT", file=sys.stderr)
    sys.exit(1)
first, second, top, report = sys.argv[1:5]
if os.path.exists(report):
    os.remove(report)
lines = []


def finish(last):
    with open(report, "w") as handle:
        handle.write("\n".join(lines + [last]) + "\n")
    print(last)
    sys.exit(0 if last.startswith("PASS") else 1)


# layer names of the kit
kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
names = {}
try:
    for entry in tree.parse(os.path.join(kit, "asap7.lyp")).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        name = re.match(r"\d+\s*/\s*\d+\s+(\S.*)", entry.findtext("name") or "")
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    with open(os.path.join(kit, "asap7.lyt")) as handle:
        technology = handle.read()
except (OSError, tree.ParseError) as error:
    finish(f"ERROR layer properties: {error}")
for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", technology):
    names.setdefault((int(layer), int(datatype)), name)

# The .lyt names the DEF's placement blockages PLACEMENT_BLK without a
# number, and KLayout's DEF reader then streams them on 31/0.
if "<placement-blockage-layer>PLACEMENT_BLK<" in technology:
    names.setdefault((31, 0), "PLACEMENT_BLK")

# both streams
layouts = []
for path in (first, second):
    if not os.path.isfile(path):
        finish(f"ERROR {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish(f"ERROR {path}: {error}")
    if not layout.has_cell(top):
        finish(f"ERROR {path}: no cell {top}")
    layouts.append(layout)
dbu = layouts[0].dbu
if abs(layouts[1].dbu - dbu) > 1e-12:
    finish(f"ERROR database units differ: {dbu} and {layouts[1].dbu} um")

# flat instance count of every cell under the top, for the shape counts
weights = []
for layout in layouts:
    weight = {layout.cell(top).cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index in weight:
            for instance in layout.cell(index).each_inst():
                weight[instance.cell_index] = weight.get(instance.cell_index, 0) + weight[index] * instance.size()
    weights.append(weight)

# Every layer must have a kit name and a place in the stack before any XOR
# runs, so an unknown layer stops the comparison rather than being skipped.
pairs = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
unknown = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
if unknown:
    finish(f"ERROR layers with no name in the kit's layer properties: {', '.join(unknown)}")
unplaced = [f"{layer}/{datatype}" for layer, datatype in pairs if layer not in BASE and layer not in METAL]
if unplaced:
    finish(f"ERROR named layers with no place above or below M1: {', '.join(unplaced)}")

# Instances of a cell pair, matched by child name and placement. Stream B's
# children are renumbered to stream A's cell indexes before the match.
first_free = max(cell.cell_index() for cell in layouts[0].each_cell()) + 1
renumber = {cell.cell_index(): layouts[0].cell(cell.name).cell_index() if layouts[0].has_cell(cell.name)
            else first_free + cell.cell_index() for cell in layouts[1].each_cell()}
original = {number: index for index, number in renumber.items()}
pairings = {}


def pairing(cells):
    if cells not in pairings:
        counts = []
        for layout, index in zip(layouts, cells):
            count = collections.Counter()
            for instance in layout.cell(index).each_inst():
                array = instance.cell_inst
                if layout is layouts[1]:
                    array.cell_index = renumber[array.cell_index]
                count[array] += 1
            counts.append(count)
        unmatched = (list((counts[0] - counts[1]).elements()), list((counts[1] - counts[0]).elements()))
        for array in unmatched[1]:
            array.cell_index = original[array.cell_index]
        matched = {(array.cell_index, original[array.cell_index])
                   for array in counts[0].keys() & counts[1].keys()}
        pairings[cells] = (unmatched, matched)
    return pairings[cells]


placements = {}


def placed(parent, child):
    if (parent, child) not in placements:
        placements[(parent, child)] = [trans for instance in layouts[0].cell(parent).each_inst()
                                       if instance.cell_index == child for trans in instance.cell_inst.each_cplx_trans()]
    return placements[(parent, child)]


# A region of a cell pair outside which the two flat layers are the same:
# the XOR of the cells' own shapes, the extent of every unmatched instance,
# and the region of every matched child pair at each of its placements.
# The XOR of the whole layer is then taken flat inside it. Deep mode gains
# nothing here, because the streams are separate layouts and a tile's cells
# sit flat in its top cell.
windows = {}


def window(cells, layer):
    if (cells, layer) not in windows:
        indexes = [layout.layer(*layer) for layout in layouts]
        own = [db.Region(layout.cell(cell).shapes(index)) for layout, cell, index in zip(layouts, cells, indexes)]
        result = own[0] ^ own[1]
        unmatched, matched = pairing(cells)
        for arrays, layout, index in zip(unmatched, layouts, indexes):
            for array in arrays:
                if not array.bbox_per_layer(layout, index).empty():
                    result.insert(array.bbox_per_layer(layout, index))
        for children in matched:
            inner = window(children, layer)
            if not inner.is_empty():
                for trans in placed(cells[0], children[0]):
                    result += inner.transformed(trans)
        windows[(cells, layer)] = result
    return windows[(cells, layer)]


# per layer XOR, inside the window only
lines.append(f"GDS layers of {top}: A {first}, B {second}")
lines.append(f"{'layer':<8} {'name':<20} {'below M1':<9} {'shapes A':>10} {'shapes B':>10} "
             f"{'XOR um2':>14} {'labels':>7} differs")
tops = tuple(layout.cell(top).cell_index() for layout in layouts)
below_differ = []
differ = []
for layer, datatype in pairs:
    counts = []
    regions = []
    labels = []
    limit = window(tops, (layer, datatype)).merged()
    for layout, weight in zip(layouts, weights):
        cell = layout.cell(top)
        index = layout.layer(layer, datatype)
        counts.append(sum(count * layout.cell(child).shapes(index).size() for child, count in weight.items()))
        shapes = cell.begin_shapes_rec(index)
        shapes.region = limit
        regions.append(db.Region(shapes) & limit if not limit.is_empty() else db.Region())
        texts = cell.begin_shapes_rec(index)
        texts.shape_flags = db.Shapes.STexts
        labelled = any(next(layout.cell(child).shapes(index).each(db.Shapes.STexts), None) is not None for child in weight)
        labels.append({(text.string, text.x, text.y) for text in db.Texts(texts).each()} if labelled else set())
    area = (regions[0] ^ regions[1]).area()
    label_difference = len(labels[0] ^ labels[1])
    below = layer in BASE
    name = f"{names[(layer, datatype)]} ({layer}/{datatype})"
    if area or label_difference:
        differ.append(name)
        if below:
            below_differ.append(name)
    lines.append(f"{f'{layer}/{datatype}':<8} {names[(layer, datatype)]:<20} "
                 f"{'yes' if below else 'no':<9} {counts[0]:>10} {counts[1]:>10} {area * dbu * dbu:>14.6f} "
                 f"{label_difference:>7} {'yes' if area or label_difference else 'no'}")
    print(lines[-1], flush=True)

if below_differ:
    finish(f"FAIL layers below M1 differ: {', '.join(below_differ)}")
finish(f"PASS no layer below M1 differs; {len(differ)} layers differ: {', '.join(differ) or 'none'}")
