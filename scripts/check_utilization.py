import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share of the standard cells, in percent")
parser.add_argument("--negative", action="store_true", help="swap cells to SLVT in memory first, so the check must fail")
arguments = parser.parse_args()

NOT_CELLS = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
             "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
prefix = "negative case, failure intended: " if arguments.negative else ""


def fail(message):
    print(f"{prefix}check_utilization: FAIL {message}")
    sys.exit(1)


# The reader aborts the process on a missing file, so the file is looked for first.
if not os.path.isfile(arguments.database):
    fail(f"{arguments.database} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None or not block.getInsts():
    fail(f"{arguments.database} holds no placed design")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
if core.dx() <= 0 or core.dy() <= 0:
    fail(f"{arguments.database} has no core area")


def vt(master):
    return master.getName().rsplit("_", 1)[-1]


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# NEGATIVE TEST INPUT
# Every other LVT or RVT cell that has an SLVT twin takes it, until the share is 40%.
if arguments.negative:
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in NOT_CELLS]
    wanted = int(0.40 * len(cells))
    slvt_cells = sum(vt(inst.getMaster()) == "SL" for inst in cells)
    for inst in cells[::2]:
        if slvt_cells >= wanted:
            break
        name = inst.getMaster().getName()
        if vt(inst.getMaster()) == "SL":
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            slvt_cells += 1
    print(f"{prefix}check_utilization: {slvt_cells} of {len(cells)} cells are SLVT after the swap in memory")

# AREAS
cell_area = 0.0
macro_area = 0.0
tap_area = 0.0
cells = 0
slvt = 0
placed = 0
unplaced = []
vt_counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getPlacementStatus() in PLACED:
        placed += 1
    else:
        unplaced.append(inst.getName())
    if master.isBlock():
        macro_area += area(master)
    elif master.getType() in NOT_CELLS:
        tap_area += area(master)
    else:
        cell_area += area(master)
        cells += 1
        vt_counts[vt(master)] = vt_counts.get(vt(master), 0) + 1
        slvt += vt(master) == "SL"

core_area = core.dx() * core.dy() / dbu / dbu
utilization = 100.0 * (cell_area + macro_area) / core_area
slvt_share = 100.0 * slvt / cells if cells else 0.0

# REPORT
rows = [
    ("core area", f"{core_area:.1f} um2"),
    ("standard cell area", f"{cell_area:.1f} um2"),
    ("macro area", f"{macro_area:.1f} um2"),
    ("tap, fill and decap area", f"{tap_area:.1f} um2"),
    ("utilization (cells and macros)", f"{utilization:.2f} %"),
    ("placed instances", f"{placed}"),
    ("standard cells", f"{cells}"),
    ("cells by Vt", " ".join(f"{tag} {count}" for tag, count in sorted(vt_counts.items()))),
    ("SLVT share", f"{slvt_share:.2f} % (limit {arguments.slvt_limit:g} %)"),
]
for label, value in rows:
    print(f"{prefix}check_utilization: {label:32s} {value}")

failures = []
if not cells:
    failures.append("no standard cells")
if unplaced:
    failures.append(f"{len(unplaced)} instances are not placed, {unplaced[0]} among them")
if slvt_share > arguments.slvt_limit:
    failures.append(f"SLVT share {slvt_share:.2f}% is above {arguments.slvt_limit:g}%")
for failure in failures:
    print(f"{prefix}check_utilization: FAIL {failure}")
sys.exit(1 if failures else 0)
