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


def clock_source(iterm):
    # Walk back from a clock pin through clock gates and buffers to the clock port.
    net = iterm.getNet()
    for _ in range(50):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        pin = "CLK" if name.startswith("ICG") else "A"
        if inst.findITerm(pin) is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


# FLOPS BY DOMAIN
domains = {clock: [] for clock in chains_of_clock}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        clock = clock_source(inst.findITerm("CLK"))
        if clock not in domains:
            sys.exit(f"scan_stitch: {inst.getName()} is clocked from {clock}, which has no chain")
        domains[clock].append(inst)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# CHAIN ORDER
# A domain is cut into vertical stripes of equal count, one chain each, and every chain runs
# in a serpentine over 10 um bands, so neighbours on the chain are neighbours on the die.
def order(flops, count):
    flops = sorted(flops, key=centre)
    size = -(-len(flops) // count)
    chains = []
    for index in range(count):
        stripe = flops[index * size:(index + 1) * size]
        stripe.sort(key=lambda inst: (int(centre(inst)[1] // 10),
                                      centre(inst)[0] if int(centre(inst)[1] // 10) % 2 == 0 else -centre(inst)[0]))
        chains.append(stripe)
    return chains


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm.getNet() is None:
        bterm.connect(odb.dbNet_create(block, name))
    return bterm.getNet()


def output_net(flop):
    qn = flop.findITerm("QN")
    if qn.getNet() is None:
        qn.connect(odb.dbNet_create(block, flop.getName() + "_scan"))
    return qn.getNet()


lengths = {}
for clock, numbers in chains_of_clock.items():
    for number, chain in zip(numbers, order(domains[clock], len(numbers))):
        if not chain:
            sys.exit(f"scan_stitch: chain {number} on {clock} is empty")
        chain[0].findITerm("SI").connect(port_net(f"scan_in[{number}]"))
        for previous, flop in zip(chain, chain[1:]):
            flop.findITerm("SI").connect(output_net(previous))

        # scan_out was tied low until now. The port joins the last flop, and the tie cell and the
        # buffers that synthesis put after it go.
        output = block.findBTerm(f"scan_out[{number}]")
        net = output.getNet()
        output.connect(output_net(chain[-1]))
        while net is not None and not net.getBTerms():
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or len(net.getITerms()) != 1:
                break
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if not master.startswith(("TIELO", "BUF")):
                break
            upstream = inst.findITerm("A").getNet() if master.startswith("BUF") else None
            odb.dbInst_destroy(inst)
            odb.dbNet_destroy(net)
            net = upstream
        lengths[number] = len(chain)

print("scan_stitch: " + ", ".join(f"chain {number} {lengths[number]}" for number in sorted(lengths)))
odb.write_db(db, target)
