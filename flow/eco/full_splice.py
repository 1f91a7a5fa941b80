"""The routed wires of the metal-only ECO's nets, taken from the routing
session's DEF, put into the edited database, which is then written as the
final layout.

Each net's DEF wiring is encoded path by path as OpenDB's own DEF reader
does it: a path starts on its layer at its first point, and points, vias
and patches (RECT, relative to the last point) follow. The held nets'
wires are the start's own and are not touched.
"""

import os
import re
import sys

import odb
from openroad import Design, Tech

root = os.environ["FLOW_ROOT"]
out = os.environ["FLOW_OUT"]

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {root}/flow/level.tcl")
design.evalTclString(f"read_db {out}/eco_full_edit.odb")
block = design.getBlock()
db_tech = block.getTech()

with open(f"{out}/eco_full_routed_nets.txt") as handle:
    routed = set(handle.read().split())


def net_entries(path):
    """Each routed net's entry in the NETS section, as a list of tokens."""
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                current = [] if name in routed else None
                if current is not None:
                    entries[name] = current
            if current is not None:
                current.extend(re.findall(r"\(|\)|[^\s()]+", text))
    return entries


def encode(net, tokens):
    start = tokens.index("ROUTED") if "ROUTED" in tokens else None
    if start is None:
        return 0
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    index = start + 1
    paths = 0
    last = None

    def new_path(layer_name):
        layer = db_tech.findLayer(layer_name)
        if layer is None:
            sys.exit(f"net {net.getName()}: unknown layer {layer_name}")
        encoder.newPath(layer, "ROUTED")

    new_path(tokens[index])
    paths += 1
    index += 1
    while index < len(tokens):
        token = tokens[index]
        if token in (";", "+"):
            break
        if token == "NEW":
            new_path(tokens[index + 1])
            paths += 1
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            elif len(values) == 2:
                encoder.addPoint(x, y)
            else:
                sys.exit(f"net {net.getName()}: point {' '.join(values)}")
            last = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                sys.exit(f"net {net.getName()}: RECT {' '.join(tokens[index:index + 7])}")
            encoder.addRect(*values)
            index += 7
            continue
        if token in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE"):
            sys.exit(f"net {net.getName()}: DEF wiring keyword {token}, which this script does not copy")
        via = db_tech.findVia(token)
        if via is not None:
            encoder.addTechVia(via)
        else:
            block_via = block.findVia(token)
            if block_via is None:
                sys.exit(f"net {net.getName()}: via {token} is in neither the technology nor the block")
            encoder.addVia(block_via)
        index += 1
    encoder.end()
    return paths


entries = net_entries(f"{out}/eco_full_routed.def")
missing = sorted(routed - set(entries))
if missing:
    sys.exit(f"routed nets not in the routed DEF: {' '.join(missing[:5])}")
total_paths = 0
for name in sorted(routed):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"net {name} is not in the database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    total_paths += encode(net, entries[name])
print(f"wires of {len(routed)} nets put into the database, {total_paths} paths")

# dont_touch as the start had it, on what is left of it
restored = 0
with open(f"{out}/eco_full_dont_touch.txt") as handle:
    for line in handle:
        kind, name = line.split()
        found = block.findInst(name) if kind == "inst" else block.findNet(name)
        if found is not None:
            found.setDoNotTouch(True)
            restored += 1
print(f"dont_touch set again on {restored} cells and nets")

design.evalTclString("check_antennas -verbose")
design.evalTclString("write_db $out/6_final.odb")
design.evalTclString("write_def $out/6_final.def")
design.evalTclString("write_verilog $out/6_final.v")
