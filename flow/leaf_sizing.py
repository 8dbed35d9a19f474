import collections
import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
small = db.findMaster(os.environ["CORE_TREE_LEAF_SMALL"])
memory = db.findMaster(os.environ["CORE_TREE_LEAF_MEMORY"])
limit = int(os.environ["CORE_TREE_LEAF_SMALL_SINKS"])

# LEAF BUFFERS
# A leaf with few registers takes the smaller buffer, which keeps its origin. Leaves that drive
# more keep the full size, since they set the latest arrival and so the skew. A leaf that also
# clocks a register file takes the larger buffer, since it drives a full leaf and the memory pin.
sizes = collections.Counter()
for inst in block.getInsts():
    if not inst.getName().startswith("clkbuf_core_leaf_"):
        continue
    loads = [iterm for iterm in inst.getFirstOutput().getNet().getITerms() if iterm.isInputSignal()]
    if any(iterm.getInst().getMaster().isBlock() for iterm in loads):
        inst.swapMaster(memory)
    elif len(loads) <= limit:
        inst.swapMaster(small)
    sizes[inst.getMaster().getName()] += 1

print("leaf_sizing: " + ", ".join(f"{count} {name}" for name, count in sorted(sizes.items())))
if not sizes:
    sys.exit("leaf_sizing: no core_clk leaf buffer found")
odb.write_db(db, target)
