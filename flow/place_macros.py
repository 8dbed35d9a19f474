import math
import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_left = core.xMin() / dbu
core_bottom = core.yMin() / dbu
core_right = core.xMax() / dbu
core_top = core.yMax() / dbu

west_band = float(os.environ["WEST_BAND"])
east_strip = float(os.environ["EAST_STRIP"])
channel = float(os.environ["PAIR_CHANNEL"])
gap = float(os.environ["MACRO_GAP"])
halo = float(os.environ["MACRO_HALO"])


def plain(inst):
    return inst.getName().replace("\\", "")


def indices(name):
    return [int(number) for number in re.findall(r"\[(\d+)\]", name)]


# MACROS BY ROLE
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
regfiles = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"),
                  key=lambda inst: indices(plain(inst)))
srams = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
banks = [[inst for inst in srams if plain(inst).startswith(f"g_bank[{bank}].")] for bank in (0, 1)]
tap_cache = sorted((inst for inst in srams if "u_tap_cache." in plain(inst)), key=plain)
decoder = sorted((inst for inst in srams if "u_decoder_sink." in plain(inst)), key=plain)
found = [len(regfiles), len(banks[0]), len(banks[1]), len(tap_cache), len(decoder)]
if found != [4, 6, 6, 3, 2] or len(macros) != 21:
    sys.exit(f"place_macros: expected 4 register files, 6 + 6 bank, 3 tap cache and 2 decoder macros, found {found}")


def halves(bank):
    # Split a bank into rows 0 to 255 and rows 256 to 511: the index with two values is the half.
    keys = [indices(plain(inst).split("u_sample_bank", 1)[1]) for inst in bank]
    for position in range(len(keys[0])):
        values = sorted({key[position] for key in keys})
        if len(values) == 2:
            return [sorted((inst for inst, key in zip(bank, keys) if key[position] == value), key=plain)
                    for value in values]
    ordered = sorted(bank, key=lambda inst: indices(plain(inst)))
    return [ordered[:3], ordered[3:]]


# PLACEMENT GRID
# x on 0.432 um (cell site and M5 pitch), y on 2.16 um (eight rows and the M4 pitch of the pins).
def snap(value, step):
    return round(value / step) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-6) * step


def place(inst, left, bottom, mirrored):
    inst.setOrient("MY" if mirrored else "R0")
    inst.setLocation(int(round(snap(left, 0.432) * dbu)), int(round(snap(bottom, 2.16) * dbu)))
    inst.setPlacementStatus("FIRM")


sram_width = 16.72
sram_height = 42.0
regfile_width = 8.36
regfile_height = 28.0
column_offset = snap_up(sram_width + channel, 0.432)
pair_width = column_offset + sram_width
slot_pitch = snap_up(sram_height + gap, 2.16)
column_top = snap_down(core_top - gap - sram_height, 2.16) + sram_height
column_bottom = column_top - sram_height - 2 * slot_pitch


def place_pair(left, west_column, east_column):
    # The west column is mirrored, so both columns face their pins into the shared channel.
    for slot, inst in enumerate(west_column):
        if inst is not None:
            place(inst, left, column_top - sram_height - slot * slot_pitch, True)
    for slot, inst in enumerate(east_column):
        if inst is not None:
            place(inst, left + column_offset, column_top - sram_height - slot * slot_pitch, False)


# WEST BAND
# Register files in lane order from the north, pins toward the ingress logic at the west edge.
lane_pitch = (core_top - core_bottom) / 4
for lane, inst in enumerate(regfiles):
    centre = core_top - (lane + 0.5) * lane_pitch
    place(inst, snap_down(core_left + west_band - halo - regfile_width, 0.432), centre - regfile_height / 2, False)

# SAMPLE BANKS, LMS AREA AND EAST PAIR
# Neighbouring pairs stand back to back, two halos apart, and the LMS area takes what is left.
east_left = snap_down(core_right - east_strip - pair_width, 0.432)
bank1_left = snap_down(east_left - 2 * halo - pair_width, 0.432)
bank0_left = snap_up(core_left + west_band + halo, 0.432)
lms_width = bank1_left - (bank0_left + pair_width)
if lms_width < 25 or column_bottom < core_bottom + gap:
    sys.exit(f"place_macros: the core leaves {lms_width:.1f} um for the LMS area, too little for the plan")

place_pair(bank0_left, *halves(banks[0]))
place_pair(bank1_left, *halves(banks[1]))

# Decoder memories in the north slots under the decoder pins, tap cache below them. The
# south-east slot stays free for the tap push and output registers.
place_pair(east_left, [decoder[0], tap_cache[0], tap_cache[2]], [decoder[1], tap_cache[1], None])

# HALOS AND CHANNEL BLOCKAGES
halo_dbu = int(round(halo * dbu))
for inst in macros:
    odb.dbBox_create(inst, halo_dbu, halo_dbu, halo_dbu, halo_dbu)

# The shared channels hold the address, data and hold buffers of their macros. Soft blockages
# keep the global placer from filling them with other logic, and the resizer may still use them.
channel_bottom = int(round(column_bottom * dbu))
for left in (bank0_left, bank1_left, east_left):
    x_left = int(round((left + sram_width + halo) * dbu))
    x_right = int(round((left + column_offset - halo) * dbu))
    blockage = odb.dbBlockage_create(block, x_left, channel_bottom, x_right, int(round(column_top * dbu)))
    blockage.setSoft()

for inst in macros:
    box = inst.getBBox()
    print(f"{plain(inst):60s} {inst.getOrient():3s} "
          f"({box.xMin() / dbu:8.3f} {box.yMin() / dbu:8.3f}) ({box.xMax() / dbu:8.3f} {box.yMax() / dbu:8.3f})")
print(f"place_macros: LMS area {lms_width:.1f} um wide between the banks")
odb.write_db(db, target)
