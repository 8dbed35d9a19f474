import fnmatch
import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
patterns = os.environ["MEMORY_CLOCK_EARLY"].split()


def driver(net):
    output = net.getFirstOutput() if net is not None else None
    return output.getInst() if output is not None else None


def input_pin(inst):
    return inst.findITerm("CLK" if inst.getMaster().getName().startswith("ICG") else "A")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# MEMORY CLOCK PINS
# Each listed memory is clocked one tree level earlier. A memory on a leaf moves to the leaf
# buffer's input. A memory behind its own gate copy keeps the copy, which is fed from the tap
# above its branch buffer, and the branch buffer goes once it drives nothing.
moved = []
removed = []
renamed = 0
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if not inst.getMaster().isBlock():
        continue
    if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        upper = driver(net) if iterm.isInputSignal() else None
        if upper is None:
            continue
        upper_name = upper.getMaster().getName()
        if not (upper.getName().startswith("clkbuf_core_leaf_") or upper_name.startswith("ICG")):
            continue
        upper_net = input_pin(upper).getNet()
        if upper.getName().startswith("clkbuf_core_leaf_"):
            iterm.disconnect()
            iterm.connect(upper_net)
            moved.append(f"{inst.getName()}/{iterm.getMTerm().getName()} from {upper.getName()} to {upper_net.getName()}")
            continue
        if not upper_name.startswith("ICG") or len(loads(net)) != 1:
            continue
        branch = driver(upper_net)
        if branch is None or not branch.getName().startswith("clkbuf_core_branch_"):
            continue
        tap_net = input_pin(branch).getNet()
        gate_clock = input_pin(upper)
        gate_clock.disconnect()
        gate_clock.connect(tap_net)
        moved.append(f"{inst.getName()}/{iterm.getMTerm().getName()} through {upper.getName()} from {branch.getName()} to {tap_net.getName()}")

        # The tree stage buffers a gate output that keeps its own name, so the net joins the tree's names.
        if not net.getName().startswith("clknet_core_"):
            renamed += 1
            net.rename(f"clknet_core_memory_{renamed}")
        if not loads(upper_net):
            removed.append(branch.getName())
            for pin in list(branch.getITerms()):
                pin.disconnect()
            odb.dbInst_destroy(branch)
            odb.dbNet_destroy(upper_net)

for line in moved:
    print(f"memory_clocks: {line}")
print(f"memory_clocks: {len(moved)} memory clock pins one level earlier, {len(removed)} branch buffers removed, "
      f"{renamed} gate outputs renamed")
if patterns and not moved:
    sys.exit("memory_clocks: no memory clock pin matches MEMORY_CLOCK_EARLY")
odb.write_db(db, target)
