import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Chains 0 to 7 on core_clk, 8 to 11 on the lane clocks, 12 on hclk
chains_of_clock = {"core_clk": list(range(8)), "hclk": [12]}
chains_of_clock.update({f"lane_clk{lane}": [8 + lane] for lane in range(4)})
chain_count = sum(len(numbers) for numbers in chains_of_clock.values())


def fail(message):
    print(f"scan_restitch: FAIL {message}")
    sys.exit(1)


def is_buffer(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getName().startswith(("BUF", "HB"))


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def clock_output(inst):
    return inst.findITerm("GCLK" if is_gate(inst) else "Y")


def clock_input(inst):
    return inst.findITerm("CLK" if is_gate(inst) else "A")


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if drivers else None


def point(pin):
    box = pin.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(50):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        pin = driver(net)
        if pin is None or not (is_buffer(pin.getInst()) or is_gate(pin.getInst())):
            return None
        net = clock_input(pin.getInst()).getNet()
    return None


# FLOPS BY DOMAIN
flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
domains = {clock: [] for clock in chains_of_clock}
for flop in flops:
    clock = clock_source(flop.findITerm("CLK"))
    if clock not in domains:
        fail(f"{flop.getName()} is clocked from {clock}, which has no chain")
    domains[clock].append(flop)


# PORT ENDS
# The port buffers of scan_in and scan_out stay, so a chain starts at the input buffer's output
# and ends at the output buffer's input.
def chain_source(number):
    net = block.findBTerm(f"scan_in[{number}]").getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and is_buffer(loads[0].getInst()):
        output = loads[0].getInst().getFirstOutput()
        if output.getNet() is None:
            output.connect(odb.dbNet_create(block, f"scan_in_{number}_buffered"))
        return output.getNet()
    return net


def chain_sink(number):
    bterm = block.findBTerm(f"scan_out[{number}]")
    net = bterm.getNet()
    if net is not None:
        pin = driver(net)
        if pin is not None and is_buffer(pin.getInst()) and len(net.getITerms()) == 1:
            return pin.getInst().findITerm("A")
    return bterm


sources = {number: chain_source(number) for number in range(chain_count)}
sinks = {number: chain_sink(number) for number in range(chain_count)}
source_nets = {net.getName() for net in sources.values()}


# CONNECTIONS
# The logical driver of an SI pin is the previous flop's QN or the chain's source, found through
# any repair buffers in between.
def scan_driver(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getName() in source_nets or net.getBTerms():
            pin = driver(net)
            return pin if pin is not None else net.getBTerms()[0]
        pin = driver(net)
        if pin is None:
            return None
        if not is_buffer(pin.getInst()):
            return pin
        net = pin.getInst().findITerm("A").getNet()
    return None


def connections():
    lengths = []
    previous = {}
    for flop in flops:
        si = flop.findITerm("SI")
        pin = scan_driver(si)
        if pin is None:
            fail(f"SI of {flop.getName()} has no driver")
        lengths.append(distance(point(pin), point(si)))
        if isinstance(pin, odb.dbITerm) and is_scan_flop(pin.getInst()):
            previous[flop.getName()] = pin.getInst()
    return lengths, previous


# CORE CLOCK TREE
# Every tree cell lists its children and its scan flops. A cell stands at the centroid of the
# scan flops below it, so the quadrant drivers, which share one spot, are told apart.
class Node:
    def __init__(self, inst, net, parent):
        self.inst = inst
        self.net = net
        self.parent = parent
        self.children = []
        self.flops = []
        self.count = 0
        self.centre = (0.0, 0.0)


parent_of = {}


def grow(node, net, depth):
    if depth > 20:
        fail(f"core_clk tree deeper than 20 cells at {net.getName()}")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if (is_buffer(inst) or is_gate(inst)) and iterm == clock_input(inst):
            output = clock_output(inst).getNet()
            child = Node(inst, output, node)
            if output is not None:
                grow(child, output, depth + 1)
            if child.count:
                node.children.append(child)
                node.count += child.count
        elif is_scan_flop(inst) and iterm.getMTerm().getName() == "CLK":
            node.flops.append(inst)
            parent_of[inst.getName()] = node
            node.count += 1
    total_x = sum(point(flop)[0] for flop in node.flops)
    total_y = sum(point(flop)[1] for flop in node.flops)
    for child in node.children:
        total_x += child.centre[0] * child.count
        total_y += child.centre[1] * child.count
    if node.count:
        node.centre = (total_x / node.count, total_y / node.count)


root = Node(None, block.findBTerm("core_clk").getNet(), None)
grow(root, root.net, 0)
if root.count != len(domains["core_clk"]):
    fail(f"the core_clk tree reaches {root.count} scan flops, {len(domains['core_clk'])} are on core_clk")


def ancestors(flop):
    found = []
    node = parent_of[flop.getName()]
    while node is not None:
        found.append(node.net.getName() if node.net is not None else None)
        node = node.parent
    return found + [None] * 3


def sharing(chains):
    counts = {"leaf": 0, "branch": 0, "tap": 0, "neither": 0}
    for chain in chains:
        for previous, flop in zip(chain, chain[1:]):
            first = ancestors(previous)
            second = ancestors(flop)
            level = next((level for level in range(3) if first[level] is not None and first[level] == second[level]), 3)
            counts[("leaf", "branch", "tap", "neither")[level]] += 1
    return counts


# SHORT PATHS
# Nearest neighbour from the start point, then 2-opt with the start kept in place.
def short_path(items, start, where):
    places = [where(item) for item in items]
    left = list(range(len(items)))
    order = []
    cursor = start
    while left:
        nearest = min(left, key=lambda index: distance(places[index], cursor))
        left.remove(nearest)
        order.append(nearest)
        cursor = places[nearest]
    path = [start] + [places[index] for index in order]
    improved = True
    while improved:
        improved = False
        for i in range(len(path) - 2):
            for j in range(i + 2, len(path)):
                before = distance(path[i], path[i + 1])
                after = distance(path[i], path[j])
                if j + 1 < len(path):
                    before += distance(path[j], path[j + 1])
                    after += distance(path[i + 1], path[j + 1])
                if after < before - 1e-6:
                    path[i + 1:j + 1] = reversed(path[i + 1:j + 1])
                    order[i:j] = reversed(order[i:j])
                    improved = True
    return [items[index] for index in order]


def flop_place(flop):
    return point(flop)


def walk(node, cursor, sequence):
    for flop in short_path(node.flops, cursor, flop_place):
        sequence.append(flop)
        cursor = flop_place(flop)
    for child in short_path(node.children, cursor, lambda child: child.centre):
        cursor = walk(child, cursor, sequence)
    return cursor


# CHAIN ORDER
# core_clk's flops go in tree order, split into chains of equal length. A chain of another
# domain takes a short path from its scan_in port.
old_lengths, old_previous = connections()
old_chains = []
followers = {}
for name, previous in old_previous.items():
    followers[previous.getName()] = block.findInst(name)
for flop in domains["core_clk"]:
    if flop.getName() in old_previous:
        continue
    chain = [flop]
    while chain[-1].getName() in followers and len(chain) <= len(flops):
        chain.append(followers[chain[-1].getName()])
    old_chains.append(chain)

chains = {}
for clock, numbers in chains_of_clock.items():
    start = point(block.findBTerm(f"scan_in[{numbers[0]}]"))
    if clock == "core_clk":
        sequence = []
        walk(root, start, sequence)
    else:
        sequence = short_path(domains[clock], start, flop_place)
    size, extra = divmod(len(sequence), len(numbers))
    offset = 0
    for index, number in enumerate(numbers):
        length = size + (1 if index < extra else 0)
        chains[number] = sequence[offset:offset + length]
        offset += length
        if not chains[number]:
            fail(f"chain {number} on {clock} is empty")

# REPAIR BUFFERS ON THE CHAINS
# A buffer goes when everything it drives is an SI pin, a scan_out port buffer or another such
# buffer. Buffers that also drive functional loads stay and lose their SI pins only.
sink_buffers = {sink.getInst().getName() for sink in sinks.values() if isinstance(sink, odb.dbITerm)}


def serves_scan_only(inst, removable):
    if not is_buffer(inst) or inst.getName() in sink_buffers:
        return False
    input_net = inst.findITerm("A").getNet()
    output = inst.getFirstOutput()
    if input_net is None or input_net.getBTerms() or output is None or output.getNet() is None:
        return False
    net = output.getNet()
    if net.getBTerms():
        return False
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    return bool(loads) and all(
        (is_scan_flop(load.getInst()) and load.getMTerm().getName() == "SI")
        or load.getInst().getName() in sink_buffers or load.getInst().getName() in removable
        for load in loads)


removable = set()
grown = True
while grown:
    grown = False
    for inst in block.getInsts():
        if inst.getName() not in removable and serves_scan_only(inst, removable):
            removable.add(inst.getName())
            grown = True

# DISCONNECT
touched = set()
for flop in flops:
    si = flop.findITerm("SI")
    if si.getNet() is not None:
        touched.add(si.getNet().getName())
        si.disconnect()
for sink in sinks.values():
    if sink.getNet() is not None:
        touched.add(sink.getNet().getName())
        sink.disconnect()
removed = []
for name in sorted(removable):
    inst = block.findInst(name)
    removed.append(inst.getMaster().getName())
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            touched.add(iterm.getNet().getName())
        iterm.disconnect()
    odb.dbInst_destroy(inst)


# CONNECT
def output_net(flop):
    qn = flop.findITerm("QN")
    if qn.getNet() is None:
        qn.connect(odb.dbNet_create(block, flop.getName() + "_scan"))
    return qn.getNet()


for number, chain in sorted(chains.items()):
    chain[0].findITerm("SI").connect(sources[number])
    for previous, flop in zip(chain, chain[1:]):
        flop.findITerm("SI").connect(output_net(previous))
    sinks[number].connect(output_net(chain[-1]))

# EMPTY NETS
# A net left with a driver and no load loses the driver too, so no output hangs on a dead wire.
empty = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is None or net.getBTerms():
        continue
    if any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    odb.dbNet_destroy(net)
    empty += 1

# FIGURES
new_lengths, new_previous = connections()
if len(new_previous) != len(flops) - chain_count:
    fail(f"{len(new_previous)} SI pins follow a flop, {len(flops) - chain_count} expected")
for clock, numbers in chains_of_clock.items():
    print(f"scan_restitch: {clock} " + ", ".join(f"chain {number} {len(chains[number])}" for number in numbers))
print(f"scan_restitch: SI wiring before {sum(old_lengths):.0f} um, longest {max(old_lengths):.1f} um")
print(f"scan_restitch: SI wiring after {sum(new_lengths):.0f} um, longest {max(new_lengths):.1f} um")
for label, order in (("before", old_chains), ("after", [chains[number] for number in chains_of_clock["core_clk"]])):
    counts = sharing(order)
    print(f"scan_restitch: core_clk pairs {label}: {counts['leaf']} on one leaf, {counts['branch']} on one branch, "
          f"{counts['tap']} on one tap, {counts['neither']} apart")
print(f"scan_restitch: {len(removed)} buffers removed ({', '.join(sorted(set(removed)))}), {empty} empty nets removed")
odb.write_db(db, target)
