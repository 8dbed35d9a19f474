"""Clock leaf split: leaf_split.py SOURCE.odb TARGET.odb

The builder's sink clustering lets a leaf of a sparse clock reach far: in run A2 two hclk
leaves spanned 128 and 84 um along the south edge, and the registers at their far ends had a
clock-pin slew of 73 ps at TT (limit 60), almost all of it in the wire. Registers of a leaf that
lie more than LEAF_SPLIT_DISTANCE_UM from its driver are grouped, each group within
LEAF_SPLIT_GROUP_UM of its farthest register, and each group hangs on a new buffer at its
centre, driven by the leaf. The long wire then ends at one buffer input, and the buffer drives
short wires. core_clk's own tree and the memory clock pins are left alone: their places are the
clock budget's (doc/recovery.rst). The buffers are placed on the site grid and legalized by the
clock match that follows; they are the last tree level, which that match sizes.
"""
import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
distance_limit = float(os.environ["LEAF_SPLIT_DISTANCE_UM"]) * units
group_limit = float(os.environ["LEAF_SPLIT_GROUP_UM"]) * units
buffer_master = db.findMaster(os.environ["LEAF_SPLIT_BUFFER"])
if buffer_master is None:
    sys.exit("leaf_split: no master " + os.environ["LEAF_SPLIT_BUFFER"])
rows = list(block.getRows())
if not rows:
    sys.exit("leaf_split: the block has no rows")
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
origin_x = min(row.getBBox().xMin() for row in rows)
origin_y = min(row.getBBox().yMin() for row in rows)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_register_clock(iterm):
    master = iterm.getInst().getMaster()
    name = master.getName()
    return (iterm.isInputSignal() and not master.isBlock() and not name.startswith(("BUF", "ICG"))
            and iterm.getMTerm().getName() == "CLK")


leaves = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getName().startswith("clknet_core_"):
        continue
    driver = net.getFirstOutput()
    if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
        continue
    sinks = [iterm for iterm in net.getITerms() if is_register_clock(iterm)]
    if sinks:
        leaves.append((net, driver, sinks))

count = 0
lines = []
for net, driver, sinks in sorted(leaves, key=lambda leaf: leaf[0].getName()):
    origin = centre(driver.getInst())
    far = [iterm for iterm in sinks if manhattan(centre(iterm.getInst()), origin) > distance_limit]
    while far:
        seed = max(far, key=lambda iterm: manhattan(centre(iterm.getInst()), origin))
        group = [iterm for iterm in far
                 if manhattan(centre(iterm.getInst()), centre(seed.getInst())) <= group_limit]
        far = [iterm for iterm in far if iterm not in group]
        xs = [centre(iterm.getInst())[0] for iterm in group]
        ys = [centre(iterm.getInst())[1] for iterm in group]
        x = origin_x + round((sum(xs) / len(xs) - origin_x) / site_width) * site_width
        y = origin_y + round((sum(ys) / len(ys) - origin_y) / row_height) * row_height
        buffer = odb.dbInst_create(block, buffer_master, f"clkbuf_split_{count}")
        leaf = odb.dbNet_create(block, f"clknet_split_{count}")
        leaf.setSigType("CLOCK")
        for iterm in group:
            iterm.disconnect()
            iterm.connect(leaf)
        for iterm in buffer.getITerms():
            if iterm.getMTerm().getName() == "A":
                iterm.connect(net)
            elif iterm.getMTerm().getName() == "Y":
                iterm.connect(leaf)
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        span = manhattan(centre(seed.getInst()), origin) / units
        lines.append(f"leaf_split: {net.getName()} ({driver.getInst().getName()}): {len(group)} registers"
                     f" up to {span:.1f} um away on clkbuf_split_{count} at ({x / units:.2f}, {y / units:.2f})")
        count += 1

print("\n".join(lines))
print(f"leaf_split: {count} buffers on {len(leaves)} leaves, distance"
      f" {distance_limit / units:.0f} um, group {group_limit / units:.0f} um")
odb.write_db(db, target)
