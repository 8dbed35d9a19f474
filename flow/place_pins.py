import bisect
import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
horizontal = tech.findLayer(os.environ["PIN_LAYER_HORIZONTAL"])
vertical = tech.findLayer(os.environ["PIN_LAYER_VERTICAL"])
pin_length = int(0.192 * dbu)


def plain(name):
    return name.replace("\\", "")


def bus(base):
    # Bits of a bus port in index order, or the scalar port itself.
    bits = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", bterm.getName())
        if match:
            bits.append((int(match.group(1)), bterm))
    if bits:
        return [bterm for _, bterm in sorted(bits, key=lambda bit: bit[0])]
    bterm = block.findBTerm(base)
    if bterm is None:
        sys.exit(f"place_pins: no port {base}")
    return [bterm]


def group(*bases):
    return [bterm for base in bases for bterm in bus(base)]


def macro_boxes(pattern):
    return [inst.getBBox() for inst in block.getInsts()
            if inst.getMaster().isBlock() and re.search(pattern, plain(inst.getName()))]


# TRACKS
def tracks(layer, axis):
    grid = block.findTrackGrid(layer)
    return sorted(grid.getGridY() if axis == "y" else grid.getGridX())


horizontal_tracks = tracks(horizontal, "y")
vertical_tracks = tracks(vertical, "x")
used = set()


def on_track(positions, value, side):
    # The nearest free track, so no two pins of a side share one.
    index = bisect.bisect_left(positions, value)
    for step in range(len(positions)):
        for candidate in (index + step, index - step - 1):
            if 0 <= candidate < len(positions) and (side, positions[candidate]) not in used:
                used.add((side, positions[candidate]))
                return positions[candidate]
    sys.exit("place_pins: out of tracks")


def place(bterm, side, position):
    bpin = odb.dbBPin_create(bterm)
    if side in ("west", "east"):
        y = on_track(horizontal_tracks, position, side)
        half = horizontal.getWidth() // 2
        x = die.xMin() if side == "west" else die.xMax() - pin_length
        odb.dbBox_create(bpin, horizontal, x, y - half, x + pin_length, y + half)
    else:
        x = on_track(vertical_tracks, position, side)
        half = vertical.getWidth() // 2
        y = die.yMin() if side == "south" else die.yMax() - pin_length
        odb.dbBox_create(bpin, vertical, x - half, y, x + half, y + pin_length)
    bpin.setPlacementStatus("FIRM")


def spread(bterms, side, start, pitch):
    # From start in steps of pitch: southward on the west and east edges, eastward on the others.
    for number, bterm in enumerate(bterms):
        place(bterm, side, start - number * pitch if side in ("west", "east") else start + number * pitch)


pitch = int(0.48 * dbu)

# WEST: LANES IN LANE ORDER
# Each lane is centred on its register file, with its clock amid its data bits.
for lane, box in enumerate(sorted(macro_boxes(r"g_lane\[\d\]"), key=lambda box: -box.yMin())):
    data = bus(f"lane_data{lane}")
    pins = group(f"lane_rst_n{lane}", f"lane_marker{lane}") + data[24:][::-1] + bus(f"lane_clk{lane}") + data[:24][::-1]
    centre = (box.yMin() + box.yMax()) // 2
    spread(pins, "west", centre + len(pins) // 2 * pitch, pitch)

# SOUTH: CORE CLOCK AND RESET AT THE CORNER, TEST, THEN AHB
corner = core.xMin() + int(1.0 * dbu)
spread(group("core_clk", "core_rst_n"), "south", corner, pitch)
test = group("scan_en", "test_mode", "scan_in", "scan_out")
spread(test, "south", corner + 4 * pitch, pitch)

west_band_end = core.xMin() + int(float(os.environ["WEST_BAND"]) * dbu)
host = group("hclk", "hresetn", "hsel", "htrans", "hwrite", "hsize", "hready", "haddr", "hwdata",
             "hrdata", "hreadyout", "hresp")
spread(host, "south", west_band_end + int(4 * dbu), pitch)

# NORTH: GRANTS OVER THE LMS AREA, DECODER STREAM OVER THE DECODER MEMORIES
bank_boxes = macro_boxes(r"g_bank\[\d\]")
bank0_right = max(box.xMax() for box in bank_boxes if box.xMax() < (die.xMin() + die.xMax()) // 2)
bank1_left = min(box.xMin() for box in bank_boxes if box.xMin() > (die.xMin() + die.xMax()) // 2)
grants = group("grant_frame", "grant_valid", "grant_train", "grant_onu", "grant_tag", "grant_start", "grant_length")
spread(grants, "north", (bank0_right + bank1_left) // 2 - len(grants) // 2 * pitch, pitch)

decoder_boxes = macro_boxes(r"u_decoder_sink\.")
decoder_centre = (min(box.xMin() for box in decoder_boxes) + max(box.xMax() for box in decoder_boxes)) // 2
stream = group("dec_valid", "dec_ready", "dec_last", "dec_tag", "dec_data")
spread(stream, "north", decoder_centre - len(stream) // 2 * pitch, pitch)

# EAST: ALIGNED SAMPLES IN THE NORTH, TAP SET IN THE SOUTH
samples = group("eq_valid", "eq_marker", "eq_data")
taps = group("tap_valid", "tap_ready", "tap_onu", "tap_data")
east_pitch = (core.yMax() - core.yMin()) // (len(samples) + len(taps) + 4)
spread(samples + taps, "east", core.yMax() - 2 * east_pitch, east_pitch)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"place_pins: no side for {unplaced}")
print(f"place_pins: {len(used)} pins, east pitch {east_pitch / dbu:.3f} um")
odb.write_db(db, target)
