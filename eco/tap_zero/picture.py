import sys

import numpy
import odb

sys.path.insert(0, "flow")
from png import write_png

source, nets_file, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
changed = set(open(nets_file).read().split())

# WINDOW
# The east edge from the lowest tap_data pin to the tap_valid pin, with a margin
pins = [block.findBTerm(name) for name in ["tap_valid"] + [f"tap_data[{bit}]" for bit in range(160)]]
boxes = [pin.getBBox() for pin in pins]
die = block.getDieArea()
window = odb.Rect(die.xMax() - 30 * units, min(box.yMin() for box in boxes) - 4 * units,
                  die.xMax(), max(box.yMax() for box in boxes) + 4 * units)
scale = 12.0 / units  # pixels per dbu, 12 per um
width = int(window.dx() * scale) + 1
height = int(window.dy() * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour):
    if box.xMax() < window.xMin() or box.xMin() > window.xMax() or box.yMax() < window.yMin() or box.yMin() > window.yMax():
        return
    x0 = max(0, int((box.xMin() - window.xMin()) * scale))
    x1 = min(width, max(x0 + 1, int((box.xMax() - window.xMin()) * scale)))
    y0 = max(0, int((window.yMax() - box.yMax()) * scale))
    y1 = min(height, max(y0 + 1, int((window.yMax() - box.yMin()) * scale)))
    image[y0:y1, x0:x1] = colour


# CELLS
# Start cells grey, fill light, the ECO's cells orange, and the changed nets' wires blue
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith(("FILLER", "DECAP", "TAPCELL")):
        colour = (225, 225, 225)
    else:
        colour = (150, 150, 150)
    fill(inst.getBBox(), colour)

path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for name in sorted(changed):
    wire = block.findNet(name).getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                fill(shape.getBox(), (30, 80, 220))

for inst in block.getInsts():
    if inst.getName().startswith("eco_tap_zero_"):
        fill(inst.getBBox(), (240, 120, 0))
for pin in pins:
    fill(pin.getBBox(), (220, 0, 180))

write_png(image, target)
print(f"picture: {target}, {width} x {height} pixels")
