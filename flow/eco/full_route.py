"""Routing of the metal-only ECO's changed nets, with every other wire held.

The detailed router reroutes neighbours and clock trunks of the nets that
it is given, and neither a FIXED wire type nor dont_touch stops it. So in a
scratch session, read from the edited layout's DEF, each routed net that
the ECO leaves alone is made special, its shapes turned into special
wiring that the router treats as fixed. Only the changed nets, and the
released nets of an earlier pass, are routed. The scratch layout is then
written as DEF, and full_splice.py puts those nets' wiring into the
database.

The session reads the DEF because the router's write-back of pin access
crashed (odb::dbITerm::setAccessPoint) on the .odb with held nets.

A held signal net that the router reports in a violation with a changed
net is released: its name goes to the next pass's list, and the make rule
runs another pass. Clock nets are never released.
"""

import os
import re
import sys

import odb
from openroad import Design, Tech

root = os.environ["FLOW_ROOT"]
out = os.environ["FLOW_OUT"]
route_pass = int(os.environ["FLOW_ECO_ROUTE_PASS"])
released_file = f"{out}/eco_full_released.txt"

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {root}/flow/level.tcl")
design.evalTclString("read_physical_views")
# OpenDB writes the ECO region's blockage as SOFT and PARTIAL, which its own
# DEF reader refuses. A placement blockage means nothing to the router.
with open(f"{out}/eco_full_edit.def") as handle:
    text = handle.read()
with open(f"{out}/eco_full_route.def", "w") as handle:
    handle.write(text.replace("- PLACEMENT + SOFT + PARTIAL", "- PLACEMENT + PARTIAL"))
del text
design.evalTclString(f"read_def {out}/eco_full_route.def")
block = design.getBlock()
if block is None or len(block.getInsts()) == 0:
    sys.exit("the DEF was not read")

with open(f"{out}/eco_full_nets.txt") as handle:
    changed = set(handle.read().split())
released = set()
if route_pass > 1:
    with open(released_file) as handle:
        released = set(handle.read().split())
missing = [name for name in changed | released if block.findNet(name) is None]
if missing:
    sys.exit(f"nets not in the DEF: {' '.join(missing[:5])}")

clock_nets = set()
for net in block.getNets():
    if net.getSigType() == "CLOCK" or net.getName().startswith("clknet_"):
        clock_nets.add(net.getName())
if released & clock_nets:
    sys.exit(f"clock nets on the release list: {' '.join(sorted(released & clock_nets))}")


def shapes(wire):
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            yield path_shape.shape


routed = changed | released
held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    if net.getName() in routed:
        odb.dbWire_destroy(net.getWire())
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes(net.getWire()):
        if shape.isVia():
            via = shape.getTechVia()
            if via is None:
                sys.exit(f"net {net.getName()}: a block via, which this script does not hold")
            box = via.getBBox()
            odb.dbSBox_create(special, via, shape.xMin() - box.xMin(), shape.yMin() - box.yMin(), "NONE")
        else:
            odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
        held_shapes += 1
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    held += 1
print(f"pass {route_pass}: held {held} nets ({held_shapes} shapes), routing {len(changed)} changed "
      f"and {len(released)} released nets")

design.evalTclString("set_routing_layers -signal $signal_layers -clock $clock_layers")
design.evalTclString("foreach {layer adjustment} $route_adjustments "
                     "{set_global_routing_layer_adjustment $layer $adjustment}")
design.evalTclString(f"global_route -congestion_report_file {out}/eco_full_congestion_{route_pass}.rpt")
drc_file = f"{out}/eco_full_route_drc_{route_pass}.rpt"
design.evalTclString(f"detailed_route -output_drc {drc_file} -verbose 1 "
                     f"-droute_end_iter {os.environ['FLOW_ECO_ROUTE_ITERATIONS']}")

# violations, and the held nets in them
violations = 0
blocking = set()
with open(drc_file) as handle:
    for line in handle:
        if line.startswith("violation type"):
            violations += 1
        found = re.match(r"\s*srcs: (.*)", line)
        if found:
            nets = set(re.findall(r"net:(\S+)", found.group(1)))
            if nets & routed:
                blocking |= {name for name in nets if name not in routed}
print(f"pass {route_pass}: {violations} violations, held nets in them: {' '.join(sorted(blocking)) or 'none'}")
with open(f"{out}/eco_full_route_{route_pass}.txt", "w") as handle:
    handle.write(f"violations {violations}\n")
    handle.write(f"blocking {' '.join(sorted(blocking))}\n")
if violations:
    if blocking & clock_nets:
        sys.exit(f"clock nets block the changed nets: {' '.join(sorted(blocking & clock_nets))}")
    if not blocking - released:
        sys.exit(f"{violations} violations that no held signal net takes part in")
    with open(released_file, "w") as handle:
        for name in sorted(released | blocking):
            handle.write(name + "\n")
    sys.exit(0)

unrouted = [name for name in sorted(routed)
            if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) > 1]
if unrouted:
    sys.exit(f"{len(unrouted)} routed nets without wires: {' '.join(unrouted[:5])}")

# The scratch layout as DEF, from which full_splice.py takes the routed
# nets' wiring. The routed-net list goes with it.
with open(f"{out}/eco_full_routed_nets.txt", "w") as handle:
    for name in sorted(routed):
        handle.write(name + "\n")
design.evalTclString(f"write_def {out}/eco_full_routed.def")
print(f"pass {route_pass}: {len(routed)} nets routed clean")
