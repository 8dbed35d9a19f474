import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan")
parser.add_argument("--placed")
parser.add_argument("--settings")
parser.add_argument("--synchronizers")
parser.add_argument("--spoil", nargs=2, metavar=("DATABASE", "COPY"))
arguments = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


# NEGATIVE TEST INPUT
# A copy with one macro turned by 90 degrees and one lane pin moved to the east edge
if arguments.spoil:
    db, block = load(arguments.spoil[0])
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R90")
    macro.setPlacementStatus("FIRM")
    pin = block.findBTerm("lane_data0[0]").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    height = box.yMax() - box.yMin()
    odb.dbBox_destroy(box)
    die = block.getDieArea()
    odb.dbBox_create(pin, layer, die.xMax() - 192, die.yMin() + 20000, die.xMax(), die.yMin() + 20000 + height)
    odb.write_db(db, arguments.spoil[1])
    print(f"check_floorplan: wrote {arguments.spoil[1]} with {plain(macro.getName())} at R90 and lane_data0[0] on the east edge")
    sys.exit(0)

settings = {}
with open(arguments.settings) as makefile:
    for line in makefile:
        match = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
with open(arguments.synchronizers) as listing:
    synchronizers = tuple(line.strip() + ".stage" for line in listing if line.strip())

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def um(value, dbu):
    return value / dbu


# UTILIZATION AT FLOORPLAN
db, block = load(arguments.floorplan)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy()
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
           if inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP"))
utilization = 100.0 * used / core_area
target = float(settings["CORE_UTILIZATION"])
check(abs(utilization - target) <= 1.0, f"floorplan utilization {utilization:.2f}% is not within 1 point of {target}%")
aspect = core.dx() / core.dy()
check(abs(aspect - float(settings["CORE_ASPECT"])) <= 0.05, f"core aspect {aspect:.3f} is not {settings['CORE_ASPECT']}")

# PLACED DESIGN
db, block = load(arguments.placed)
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
grid = tech.getManufacturingGrid()
halo = int(round(float(settings["MACRO_HALO"]) * dbu))
west_band = float(settings["WEST_BAND"]) * dbu

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 21, f"{len(macros)} macros, 21 expected")
for inst in macros:
    name = plain(inst.getName())
    box = inst.getBBox()
    x, y = inst.getLocation()
    check(inst.getOrient() in ("R0", "MY"), f"{name} is at {inst.getOrient()}: macros are never rotated")
    check(x % grid == 0 and y % grid == 0, f"{name} is off the manufacturing grid")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
          f"{name} lies outside the core")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a = first.getBBox()
        b = second.getBBox()
        apart = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), b.yMin() - a.yMax(), a.yMin() - b.yMax())
        check(apart >= 2 * halo, f"{plain(first.getName())} and {plain(second.getName())} are {um(apart, dbu):.2f} um apart, "
                                 f"closer than two halos")

# Data-flow arrangement: register files in the west band in lane order, pins facing west, and
# every mirrored sample-bank column faces an unmirrored one across its channel.
regfiles = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"), key=lambda inst: plain(inst.getName()))
for inst in regfiles:
    check(inst.getBBox().xMax() <= core.xMin() + west_band and inst.getOrient() == "R0",
          f"{plain(inst.getName())} is not in the west band with its pins toward the lanes")
check([inst.getBBox().yMin() for inst in regfiles] == sorted((inst.getBBox().yMin() for inst in regfiles), reverse=True),
      "register files are not in lane order from the north")
decoder = [inst for inst in macros if "u_decoder_sink." in plain(inst.getName())]
sram_top = max(inst.getBBox().yMax() for inst in macros if inst.getMaster().getName() == "fakeram_256x64")
check(all(inst.getBBox().yMax() == sram_top for inst in decoder), "decoder memories are not at the north end")

# KEEP-OUTS
intruders = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    box = inst.getBBox()
    for macro in macros:
        keep_out = macro.getBBox()
        if (box.xMin() < keep_out.xMax() + halo and box.xMax() > keep_out.xMin() - halo and
                box.yMin() < keep_out.yMax() + halo and box.yMax() > keep_out.yMin() - halo):
            intruders.setdefault(plain(macro.getName()), []).append(plain(inst.getName()))
for macro, cells in intruders.items():
    failures.append(f"{len(cells)} cells sit in the keep-out of {macro}, {cells[0]} among them")

# PINS
horizontal = settings["PIN_LAYER_HORIZONTAL"]
vertical = settings["PIN_LAYER_VERTICAL"]
expected = [
    (r"lane_.*", "west"),
    (r"(eq|tap)_.*", "east"),
    (r"(dec|grant)_.*", "north"),
    (r"h(clk|resetn|sel|addr|trans|write|size|wdata|ready|rdata|readyout|resp)(\[\d+\])?", "south"),
    (r"(scan_en|test_mode|scan_in.*|scan_out.*)", "south"),
    (r"core_(clk|rst_n)", "southwest"),
    (r"VDD|VSS", "supply"),
]
places = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    side = next((side for pattern, side in expected if re.fullmatch(pattern, name)), None)
    check(side is not None, f"port {name} has no side in the port table")
    bpins = bterm.getBPins()
    check(bool(bpins), f"port {name} has no pin")
    if not bpins or side is None:
        continue
    boxes = [box for bpin in bpins for box in bpin.getBoxes()]
    layers = {box.getTechLayer().getName() for box in boxes}
    if side == "supply":
        check(layers <= set(settings["SUPPLY_LAYERS"].split()), f"supply pin {name} on {sorted(layers)}")
        continue
    box = boxes[0]
    centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    places[name] = centre
    edges = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
             "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
    if side == "southwest":
        near = max(centre[0] - die.xMin(), centre[1] - die.yMin()) <= 10 * dbu
        check((edges["south"] or edges["west"]) and near, f"{name} is not at the southwest corner")
    else:
        check(edges[side], f"{name} is not on the {side} edge")
        layer = horizontal if side in ("west", "east") else vertical
        check(layers == {layer}, f"{name} is on {sorted(layers)}, not {layer}")

host_west = min((places[name][0] for name in places if re.fullmatch(r"h.*", name)), default=0)
for name in places:
    if re.fullmatch(r"(scan_en|test_mode|scan_in.*|scan_out.*)", name):
        check(places[name][0] < host_west, f"test port {name} is not west of the AHB pins")
for lane in range(4):
    lane_pins = [y for name, (x, y) in places.items() if re.fullmatch(rf"lane_\w+?{lane}(\[\d+\])?", name)]
    data = [places[name][1] for name in places if re.fullmatch(rf"lane_data{lane}\[\d+\]", name)]
    if lane_pins and data:
        check(min(data) < places[f"lane_clk{lane}"][1] < max(data), f"lane_clk{lane} is not beside its data")
    if lane < 3:
        below = [y for name, (x, y) in places.items() if re.fullmatch(rf"lane_\w+?{lane + 1}(\[\d+\])?", name)]
        check(lane_pins and below and min(lane_pins) > max(below), f"lane {lane} pins are not north of lane {lane + 1}")

# ROUTING LAYERS
check(settings["MAX_ROUTING_LAYER"] == "M7" and settings["SUPPLY_LAYERS"].split() == ["M8", "M9"],
      "signals must stop at M7 and M8 and M9 must carry only supply")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        check(False, f"signal net {net.getName()} has special wires")
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            supply_layers.update(box.getTechLayer().getName() for box in swire.getWires() if box.getTechLayer())
check({"M8", "M9"} <= supply_layers, "the supply grid has no M8 and M9 straps")


# SCAN
def scan_enable_source(net):
    # Through the port buffer, if any, to the scan_en port
    for _ in range(64):
        if net is None:
            return None
        if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            return "scan_en"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def first_stage_behind(iterm, depth):
    # A flop whose D reaches a synchronizer's first stage within a few gates or buffers
    net = iterm.getNet()
    if net is None:
        return False
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        if inst.getMaster().getName().startswith(("DFF", "SDF")):
            return ".stage1" in plain(inst.getName()) and plain(inst.getName()).startswith(synchronizers)
        if depth > 0:
            return any(first_stage_behind(pin, depth - 1) for pin in inst.getITerms() if pin.isInputSignal())
    return False


def is_stage(inst):
    name = plain(inst.getName())
    return name.startswith(synchronizers) or first_stage_behind(inst.findITerm("D"), 3)


scan_flops = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    name = plain(inst.getName())
    if master.startswith("DFFHQN"):
        check(is_stage(inst), f"{name} is a plain flop outside the synchronizers")
    if master.startswith("SDFH"):
        check(not is_stage(inst), f"synchronizer flop {name} was swapped to a scan flop")
        check(scan_enable_source(inst.findITerm("SE").getNet()) == "scan_en", f"{name} has SE off scan_en")
        scan_flops.append(inst)
    if master.startswith("ICG"):
        check(scan_enable_source(inst.findITerm("SE").getNet()) == "scan_en", f"clock gate {name} does not open on scan_en")
check(bool(scan_flops), "no scan flops")


def next_loads(net, depth=0):
    # SI pins and output ports fed by a net, looking through repair buffers
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif inst.getMaster().getName().startswith("BUF") and iterm.isInputSignal() and depth < 64:
            found += next_loads(inst.findITerm("Y").getNet(), depth + 1)
    found += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    return found


if any(flop.findITerm("SI").getNet() is not None for flop in scan_flops):
    visited = set()
    for number in range(13):
        loads = next_loads(block.findBTerm(f"scan_in[{number}]").getNet())
        length = 0
        while len(loads) == 1 and not isinstance(loads[0], str):
            flop = loads[0]
            check(flop.getName() not in visited, f"{plain(flop.getName())} is on two chains")
            visited.add(flop.getName())
            length += 1
            loads = next_loads(flop.findITerm("QN").getNet())
        check(loads == [f"scan_out[{number}]"], f"chain {number} does not end at scan_out[{number}] ({length} flops)")
    check(len(visited) == len(scan_flops), f"{len(scan_flops) - len(visited)} scan flops are on no chain")

for failure in failures[:40]:
    print(f"check_floorplan: FAIL {failure}")
if len(failures) > 40:
    print(f"check_floorplan: {len(failures) - 40} more failures")
print(f"check_floorplan: utilization at floorplan {utilization:.2f}%, {len(macros)} macros, "
      f"{len(scan_flops)} scan flops, {len(failures)} failures")
sys.exit(1 if failures else 0)
