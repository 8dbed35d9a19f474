"""Routes the ECO's changed nets with every other wire held in place.

    openroad -python -exit eco/tap_zero/route_held.py PLACED.def NETS.txt RELEASED.txt ROUTED.def REPORTS THREADS

PLACED.def is the ECO database with the changed nets unrouted and every other net routed. In
this scratch session each held net becomes a special net whose wires are special wires, so the
global and detailed routers see them as fixed shapes and route only the changed nets and the
released ones. The scratch database is thrown away; splice.py copies the routes into the
ECO's DEF.

A violation between a new wire and a held one can't be mended by moving the held wire. The held
nets named in the remaining violations are then added to RELEASED.txt, no DEF is written, and
the run must be repeated, with those nets routed again too.
"""
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

placed_def, nets_file, released_file, routed_def, reports, threads = sys.argv[1:7]

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(placed_def)
block = design.getBlock()

changed = set(open(nets_file).read().split())
released = set(open(released_file).read().split())
routed = changed | released
found = {net.getName() for net in block.getNets() if net.getName() in routed}
if found != routed:
    sys.exit(f"route_held: {len(routed - found)} nets to route are not in {placed_def}, "
             f"for example {sorted(routed - found)[:3]}")

# HELD NETS
# Only the wires' shapes are kept, segment by segment and via by via.
start = time.time()
held = 0
shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if net.getName() in released:
        odb.dbWire_destroy(wire)
        continue
    if net.getName() in changed:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"route_held: {held} nets held as {shapes} special shapes, {len(changed)} changed and "
      f"{len(released)} released nets to route, "
      f"{time.time() - start:.0f} s")

# ROUTE
# The same layers, adjustment and iterations as the flow's routing stages.
layers = os.environ["MIN_ROUTING_LAYER"] + "-" + os.environ["MAX_ROUTING_LAYER"]
adjustment = os.environ["ROUTING_ADJUSTMENT"]
iterations = os.environ["ECO_ROUTE_ITERATIONS"]
# openroad -python leaves one thread to the routers unless told.
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {layers}")
design.evalTclString(f"set_global_routing_layer_adjustment {layers} {adjustment}")
design.evalTclString(f"global_route -congestion_report_file {reports}/eco_route_congestion.rpt -verbose")
design.evalTclString(f"detailed_route -output_drc {reports}/eco_route_drc.rpt "
                     f"-droute_end_iter {iterations} -verbose 1")

with open(f"{reports}/eco_route_drc.rpt") as report:
    violations = report.read()
if violations.strip():
    neighbours = set()
    for sources in re.findall(r"srcs:(.*)", violations):
        names = set(re.findall(r"net:(\S+)", sources))
        if names & routed:
            neighbours |= {name for name in names - routed
                           if block.findNet(name) is not None and block.findNet(name).getSigType() == "SIGNAL"}
    count = violations.count("violation type")
    if not neighbours:
        sys.exit(f"route_held: detailed route left {count} violations with no held signal net to release, "
                 f"see {reports}/eco_route_drc.rpt")
    with open(released_file, "a") as listing:
        for name in sorted(neighbours):
            listing.write(name + "\n")
    sys.exit(f"route_held: {count} violations left, {len(neighbours)} held nets released "
             f"({', '.join(sorted(neighbours)[:5])}), run again")

unrouted = [name for name in sorted(routed) if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"route_held: {len(unrouted)} changed nets have no wire, for example {unrouted[:3]}")
odb.write_def(block, routed_def)
print(f"route_held: {len(changed)} changed and {len(released)} released nets routed, "
      f"{time.time() - start:.0f} s in all")
