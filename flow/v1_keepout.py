"""V1 keep-outs around the clock gates' own vias: v1_keepout.py add|remove SOURCE.odb TARGET.odb

The kit's deck wants 23 nm between the corners of two V1 cuts (V1.S.2, with an M2 end-cap),
and the technology LEF that the router reads knows only the 18 nm cut spacing. The clock gates
carry V1 cuts of their own inside their pins: in run A2 the router dropped a VIA12 of a tap
net onto the M1 part of two ICGx8DC CLK pins, 20.6 and 18.4 nm from the pin's own cut, and
the deck flagged both. 'add' puts a V1 obstruction over every V1 shape of every clock gate,
grown by the 5 nm between the two rules, so that the router keeps 18 nm from it and 23 nm
from the cut. The ECO stage routes every net again among them, and 'remove' takes them out of
the routed database again, so that no obstruction reaches the final layout or its views.
"""
import sys

import odb

GROWTH_NM = 5

action, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
v1 = tech.findLayer("V1")
growth = round(GROWTH_NM * block.getDbUnitsPerMicron() / 1000)


def placed_box(inst, box):
    """A master's box in the block, for the orientations that rows give."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
    orient = inst.getOrient()
    xs = (box.xMin(), box.xMax())
    ys = (box.yMin(), box.yMax())
    if orient in ("MY", "R180"):
        xs = (width - xs[1], width - xs[0])
    if orient in ("MX", "R180"):
        ys = (height - ys[1], height - ys[0])
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"v1_keepout: {inst.getName()} has orientation {orient}")
    return left + xs[0], bottom + ys[0], left + xs[1], bottom + ys[1]


def keepouts():
    return [obstruction for obstruction in block.getObstructions()
            if obstruction.getBBox().getTechLayer() == v1 and obstruction.getInstance() is not None
            and obstruction.getInstance().getMaster().getName().startswith("ICG")]


if action == "add":
    if keepouts():
        sys.exit("v1_keepout: the database already has V1 keep-outs")
    count = gates = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getName().startswith("ICG"):
            continue
        boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
                 for box in mpin.getGeometry()]
        boxes += list(master.getObstructions())
        placed = 0
        for box in boxes:
            if box.getTechLayer() != v1:
                continue
            x_min, y_min, x_max, y_max = placed_box(inst, box)
            odb.dbObstruction_create(block, v1, x_min - growth, y_min - growth,
                                     x_max + growth, y_max + growth, inst)
            placed += 1
        if placed:
            count += placed
            gates += 1
    if not count:
        sys.exit("v1_keepout: no clock gate with V1 shapes found")
    print(f"v1_keepout: {count} V1 keep-outs, grown by {GROWTH_NM} nm, over {gates} clock gates")
elif action == "remove":
    found = keepouts()
    if not found:
        sys.exit("v1_keepout: the database has no V1 keep-outs to remove")
    for obstruction in found:
        odb.dbObstruction_destroy(obstruction)
    left = [obstruction for obstruction in block.getObstructions()
            if obstruction.getBBox().getTechLayer() == v1]
    if left:
        sys.exit(f"v1_keepout: {len(left)} V1 obstructions left after the removal")
    print(f"v1_keepout: {len(found)} V1 keep-outs removed")
else:
    sys.exit("v1_keepout: the action is add or remove")
odb.write_db(db, target)
