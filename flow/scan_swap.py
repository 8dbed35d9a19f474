import re
import sys

import odb

source, target, synchronizer_list = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
scan_enable = block.findBTerm("scan_en").getNet()

with open(synchronizer_list) as listing:
    synchronizers = tuple(line.strip() + ".stage" for line in listing if line.strip())


def plain(name):
    return name.replace("\\", "")


# SYNCHRONIZER STAGES
# Synthesis may name a second stage after the synchronizer's output net, so second stages are
# also found as the flops that a first stage reaches through at most two gates.
def flop_loads(net, depth):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("DFF"):
            found.append(inst)
        elif depth > 0 and inst.getFirstOutput() is not None and inst.getFirstOutput().getNet() is not None:
            found.extend(flop_loads(inst.getFirstOutput().getNet(), depth - 1))
    return found


stages = set()
for inst in block.getInsts():
    if plain(inst.getName()).startswith(synchronizers) and inst.getMaster().getName().startswith("DFF"):
        stages.add(inst.getName())
        if ".stage1" in plain(inst.getName()):
            stages.update(load.getName() for load in flop_loads(inst.findITerm("QN").getNet(), 2))

# FLOP SWAP
# DFFHQN and SDFH share D, CLK and QN, and in functional mode SDFH's QN follows D as DFFHQN's
# does. Synchronizer flops keep their plain cell and stay off the chains.
swapped = 0
kept = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)", inst.getMaster().getName())
    if not match:
        continue
    if inst.getName() in stages:
        kept += 1
        continue
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)

    scan_flop = odb.dbInst_create(block, master, name)
    scan_flop.setOrient(orient)
    scan_flop.setLocation(*location)
    scan_flop.setPlacementStatus(status)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

# CLOCK GATES
# Synthesis ties SE of the clock gates it infers low. They must open during shift like the RTL's
# own gates, so SE moves to scan_en and the tie cell goes.
opened = 0
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    enable = inst.findITerm("SE")
    net = enable.getNet()
    if net == scan_enable:
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    enable.disconnect()
    enable.connect(scan_enable)
    if len(net.getITerms()) == 1 and drivers and drivers[0].getMaster().getName().startswith("TIELO"):
        odb.dbInst_destroy(drivers[0])
        odb.dbNet_destroy(net)
    opened += 1

print(f"scan_swap: {swapped} flops swapped to SDFH, {kept} synchronizer flops kept, {opened} clock gates opened by scan_en")
odb.write_db(db, target)
