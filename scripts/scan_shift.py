import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cells", default="/opt/orfs/flow/platforms/asap7/verilog/stdcell")
parser.add_argument("--macros", nargs="+", default=["macros/fakeram_256x64.sv", "macros/fakeregfile_64x64.sv"])
parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond the longest chain of a clock")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--spoil", action="store_true")
parser.add_argument("--models-only", metavar="FILE", help="write the cell models of the netlist to FILE and stop")
arguments = parser.parse_args()

out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)

# Chains 0 to 7 on core_clk, 8 to 11 on the lane clocks, 12 on hclk
CHAIN_CLOCKS = {number: "core_clk" for number in range(8)}
CHAIN_CLOCKS.update({8 + lane: f"lane_clk{lane}" for lane in range(4)})
CHAIN_CLOCKS[12] = "hclk"
CHAINS = len(CHAIN_CLOCKS)

# Half periods of the shift clocks in ns
HALF_PERIODS = {"core_clk": 10.0, "hclk": 40.0}
HALF_PERIODS.update({f"lane_clk{lane}": 12.8 for lane in range(4)})

# The negative case swaps the SI pins of two neighbours on chain 3 and ties SE of one flop on chain 9 low
SPOIL_SWAP_CHAIN = 3
SPOIL_ENABLE_CHAIN = 9

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};,.:=\#])
""", re.VERBOSE | re.DOTALL)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            sys.exit(f"scan_shift: cannot read the netlist at character {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(kind), match.start(), match.end()))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0
        self.ports = {}        # name -> (direction, width)
        self.instances = {}    # name -> (master, {pin: [net, ...]}, {pin: (start, end)})
        self.assigns = []      # (target, source)
        self.parse()

    def peek(self):
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            sys.exit(f"scan_shift: expected {value!r} at character {token[2]}, found {token[1]!r}")
        self.index += 1
        return token

    def until(self, value):
        while self.peek()[1] != value:
            self.index += 1
        self.index += 1

    def net(self):
        kind, value, start, _ = self.take()
        if kind == "escaped":
            return value if PLAIN_NAME.fullmatch(value) else "\\" + value
        if kind == "number":
            return value
        if kind != "name":
            sys.exit(f"scan_shift: unexpected {value!r} at character {start}")
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()[1]
            if self.peek()[1] == ":":
                sys.exit(f"scan_shift: part select at character {start} is not supported")
            self.take("]")
            return f"{value}[{bit}]"
        return value

    def expression(self):
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] != "{":
            return [self.net()]
        self.take("{")
        nets = [self.net()]
        while self.peek()[1] == ",":
            self.take(",")
            nets.append(self.net())
        self.take("}")
        return nets

    def parse(self):
        self.take("module")
        self.take()
        self.until(";")
        while True:
            kind, value, start, _ = self.peek()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout"):
                self.take()
                width = 1
                if self.peek()[1] == "[":
                    self.take("[")
                    high = int(self.take()[1])
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    width = abs(high - low) + 1
                while True:
                    self.ports[self.take()[1]] = (value, width)
                    if self.take()[1] == ";":
                        break
            elif value == "wire":
                self.until(";")
            elif value == "assign":
                self.take()
                target = self.net()
                self.take("=")
                source = self.net()
                self.take(";")
                self.assigns.append((target, source))
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                sys.exit(f"scan_shift: unexpected {value!r} at character {start}")

    def instance(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            sys.exit(f"scan_shift: parameters on {master} are not supported")
        name = self.take()[1]
        pins = {}
        spans = {}
        self.take("(")
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            first = self.peek()[2]
            pins[pin] = self.expression()
            spans[pin] = (first, self.peek()[2])
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins, spans)


# CELL MODELS
# Every Vt flavour gets a copy of the kit's RVT model under its own name. Flop outputs get 10 ps,
# because the clock tree has no delay in simulation and a late leaf would otherwise take its
# neighbour's new value in the same edge.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.MULTILINE | re.DOTALL)


def read_models(directory, masters):
    kit_modules = {}
    primitives = {}
    for path in sorted(Path(directory).glob("asap7sc7p5t_*.v")) + [Path(directory) / "empty.v"]:
        text = path.read_text()
        for match in MODULE.finditer(text):
            kit_modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    models = {}
    missing = []
    for master in sorted(masters):
        kit_name = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if kit_name not in kit_modules:
            missing.append(master)
            continue
        body = kit_modules[kit_name].replace(kit_name, master, 1)
        if "altos_dff" in body:
            body = re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", body)
        models[master] = body
    used = [name for name in primitives if any(name + " " in body for body in models.values())]
    text = "`timescale 1ns/10ps\n\n" + "\n\n".join(primitives[name] for name in used) + "\n\n"
    text += "\n\n".join(models.values()) + "\n"
    return text, models, missing


def outputs_of(body):
    names = set()
    for match in re.finditer(r"\boutput\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?([^;()]*?)\s*[;,)\n]", body):
        names.update(name.strip() for name in match.group(1).split(",") if name.strip())
    return names


# CHAIN TRACE
def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def trace(netlist, output_pins):
    loads = {}
    drivers = {}
    for name, (master, pins, _) in netlist.instances.items():
        outputs = output_pins.get(master, set())
        for pin, nets in pins.items():
            for net in nets:
                (drivers if pin in outputs else loads).setdefault(net, []).append((name, pin))
    for target, source in netlist.assigns:
        loads.setdefault(source, []).append(("assign", target))
        drivers.setdefault(target, []).append(("assign", source))

    def downstream(net, inverters=0, depth=0):
        # SI pins and scan_out ports fed by a net, through buffers, inverters and assigns
        found = []
        if net.startswith("scan_out["):
            found.append((net, None, inverters))
        for name, pin in loads.get(net, []):
            if name == "assign":
                found += downstream(pin, inverters, depth + 1)
                continue
            master, pins, _ = netlist.instances[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append((name, master, inverters))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A" and "Y" in pins and depth < 64:
                found += downstream(pins["Y"][0], inverters + is_inverter(master), depth + 1)
        return found

    clock_cache = {}

    def clock_of(net):
        # Back through the clock tree and clock gates to a clock port
        path = []
        clock = None
        for _ in range(64):
            if net in clock_cache or net in HALF_PERIODS:
                clock = clock_cache.get(net, net)
                break
            path.append(net)
            sources = drivers.get(net, [])
            if len(sources) != 1:
                break
            name, pin = sources[0]
            if name == "assign":
                net = pin
                continue
            master, pins, _ = netlist.instances[name]
            if master.startswith("ICG"):
                net = pins["CLK"][0]
            elif is_buffer(master) or is_inverter(master):
                net = pins["A"][0]
            else:
                break
        clock_cache.update((step, clock) for step in path)
        return clock

    scan_flops = {name for name, (master, _, _) in netlist.instances.items() if master.startswith("SDFH")}
    chains = {}
    on_chain = set()
    for number, expected_clock in CHAIN_CLOCKS.items():
        flops = []
        inverters = 0
        problem = None
        found = downstream(f"scan_in[{number}]")
        while True:
            if len(found) != 1:
                place = f"after {flops[-1]}" if flops else f"at scan_in[{number}]"
                ends = ", ".join(end for end, _, _ in found) or "nothing"
                problem = f"cannot be traced {place}: it reaches {ends}"
                break
            end, master, link_inverters = found[0]
            inverters += link_inverters
            if master is None:
                if end != f"scan_out[{number}]":
                    problem = f"ends at {end}"
                break
            if end in on_chain:
                problem = f"meets {end} a second time"
                break
            flops.append(end)
            on_chain.add(end)
            found = downstream(netlist.instances[end][1].get("QN", ["unconnected QN"])[0])
        clocks = {clock_of(netlist.instances[flop][1].get("CLK", [""])[0]) for flop in flops}
        if problem is None and clocks != {expected_clock}:
            problem = f"is clocked by {', '.join(sorted(str(clock) for clock in clocks))}, not {expected_clock}"
        port_drivers = drivers.get(f"scan_out[{number}]", [])
        if problem is None and len(port_drivers) != 1:
            named = ", ".join(f"{netlist.instances[name][0]} {name}" if name != "assign" else f"assign from {pin}"
                              for name, pin in port_drivers)
            problem = f"scan_out[{number}] has {len(port_drivers)} drivers ({named})"
        chains[number] = {"clock": expected_clock, "flops": flops, "inverters": inverters,
                          "inverted": (len(flops) + inverters) % 2 == 1, "problem": problem}
    return chains, scan_flops - on_chain, len(scan_flops)


# NEGATIVE TEST INPUT
def spoil(netlist, chains):
    edits = []
    flops = chains[SPOIL_SWAP_CHAIN]["flops"]
    first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    first_span = netlist.instances[first][2]["SI"]
    second_span = netlist.instances[second][2]["SI"]
    edits.append((first_span, netlist.text[slice(*second_span)]))
    edits.append((second_span, netlist.text[slice(*first_span)]))
    print(f"spoiled: SI of {first} and {second} swapped in chain {SPOIL_SWAP_CHAIN}")
    flops = chains[SPOIL_ENABLE_CHAIN]["flops"]
    flop = flops[len(flops) // 2]
    edits.append((netlist.instances[flop][2]["SE"], "1'b0"))
    print(f"spoiled: SE of {flop} tied low in chain {SPOIL_ENABLE_CHAIN}")
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


# TESTBENCH
def write_bench(netlist, chains, patterns, cycles):
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, width) in netlist.ports.items():
        if direction != "input" or name == "scan_in":
            connections.append(f".{name}({name if name.startswith('scan_') else ''})")
            continue
        # Reset pins stay high and test_mode hands them straight to the logic, so the reset
        # synchronizers, which are off the chains, cannot release a reset in the middle of a shift
        value = 1 if name in ("scan_en", "test_mode") or re.fullmatch(r"\w*rst_n\d*|hresetn", name) else 0
        lines.append(f"  reg {f'[{width - 1}:0] ' if width > 1 else ''}{name} = {width}'d{value};")
        connections.append(f".{name}({name})")
    lines += [f"  reg [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;", f"  wire [{CHAINS - 1}:0] scan_out;",
              "  integer log;", ""]
    lines += [f"  merseburg_eqt dut (", "    " + ",\n    ".join(connections), "  );", ""]
    for clock, numbers in clocks_of(chains).items():
        bits = ", ".join(f"scan_in[{number}]" for number in reversed(numbers))
        outputs = ", ".join(f"scan_out[{number}]" for number in reversed(numbers))
        lines += [
            f"  reg [{len(numbers) - 1}:0] {clock}_pattern [0:{cycles[clock] - 1}];",
            f"  reg {clock}_done = 1'b0;",
            "",
            f"  initial begin : shift_{clock}",
            "    integer cycle;",
            f"    $readmemb(\"{patterns[clock]}\", {clock}_pattern);",
            "    #5;",
            f"    for (cycle = 0; cycle <= {cycles[clock]}; cycle = cycle + 1) begin",
            f"      $fdisplay(log, \"{clock} %0d %b\", cycle, {{{outputs}}});",
            f"      if (cycle < {cycles[clock]}) begin",
            f"        {{{bits}}} = {clock}_pattern[cycle];",
            f"        #{HALF_PERIODS[clock]} {clock} = 1'b1;",
            f"        #{HALF_PERIODS[clock]} {clock} = 1'b0;",
            "      end",
            "    end",
            f"    {clock}_done = 1'b1;",
            "  end",
            "",
        ]
    finished = " && ".join(f"{clock}_done" for clock in clocks_of(chains))
    lines += [
        "  initial begin",
        f"    log = $fopen(\"{out / 'shift.log'}\", \"w\");",
        f"    wait ({finished});",
        "    $fdisplay(log, \"done\");",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


def clocks_of(chains):
    clocks = {}
    for number in sorted(chains):
        clocks.setdefault(chains[number]["clock"], []).append(number)
    return clocks


def simulate(netlist_path, netlist, chains, models_text):
    (out / "cells.v").write_text(models_text)
    generator = random.Random(arguments.seed)
    patterns = {}
    cycles = {}
    bits = {}
    for clock, numbers in clocks_of(chains).items():
        cycles[clock] = max(len(chains[number]["flops"]) for number in numbers) + arguments.extra
        for number in numbers:
            bits[number] = [generator.randint(0, 1) for _ in range(cycles[clock])]
        patterns[clock] = out / f"{clock}.pattern"
        patterns[clock].write_text("".join(
            "".join(str(bits[number][cycle]) for number in reversed(numbers)) + "\n"
            for cycle in range(cycles[clock])))
    write_bench(netlist, chains, patterns, cycles)

    # Icarus reports unsupported timing checks in the kit's models as "sorry" and goes on
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "scan_shift.vvp"),
               str(out / "cells.v"), *arguments.macros, str(netlist_path), str(out / "scan_shift_tb.sv")]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "sorry" not in line]
        fail("iverilog failed: " + " / ".join(errors[:5]))
        return None
    (out / "shift.log").unlink(missing_ok=True)
    run = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp")], capture_output=True, text=True)
    (out / "sim.log").write_text(run.stdout + run.stderr)
    log = out / "shift.log"
    if run.returncode != 0 or not log.exists() or log.read_text().splitlines()[-1:] != ["done"]:
        fail(f"simulation ended early with status {run.returncode}, see {out / 'sim.log'}")
        return None

    samples = {number: [] for number in chains}
    for line in log.read_text().splitlines()[:-1]:
        clock, cycle, values = line.split()
        numbers = clocks_of(chains)[clock]
        for number, value in zip(reversed(numbers), values):
            samples[number].append(value)
    return {number: judge(samples[number], bits[number], chains[number]) for number in chains}


def judge(samples, pattern, chain):
    # scan_out after c edges carries the bit applied before edge c - length + 1
    length = len(chain["flops"])
    expected = [str(bit ^ chain["inverted"]) for bit in pattern]
    compared = samples[length:]
    unknown = sum(value not in "01" for value in compared)
    wrong = sum(value != bit for value, bit in zip(compared, expected))
    if unknown == 0 and wrong == 0 and len(compared) == len(pattern) - length + 1:
        return None, length, chain["inverted"]
    problem = f"shift has {wrong} of {len(compared)} bits wrong ({unknown} unknown)"
    for delay in range(1, len(samples) - arguments.extra):
        for inverted in (False, True):
            if all(value == str(bit ^ inverted) for value, bit in zip(samples[delay:], pattern)):
                return problem, delay, inverted
    return problem, None, None


# CHECK
netlist = Netlist(Path(arguments.netlist).read_text())
masters = {master for master, _, _ in netlist.instances.values()}
macro_models = {}
for path in arguments.macros:
    for match in re.finditer(r"^module\s+(\w+)", Path(path).read_text(), re.MULTILINE):
        macro_models[match.group(1)] = Path(path).read_text()
models_text, models, missing = read_models(arguments.cells, masters - set(macro_models))
output_pins = {master: outputs_of(body) for master, body in {**models, **macro_models}.items()}
if missing:
    fail(f"no simulation model for {', '.join(missing)}")
if arguments.models_only:
    if missing:
        sys.exit(1)
    Path(arguments.models_only).write_text(models_text)
    print(f"scan_shift: models of {len(models)} cells written to {arguments.models_only}")
    sys.exit(0)
chains, off_chain, scan_count = trace(netlist, output_pins)
netlist_path = Path(arguments.netlist)

if arguments.spoil:
    if any(len(chains[number]["flops"]) < 2 for number in (SPOIL_SWAP_CHAIN, SPOIL_ENABLE_CHAIN)):
        sys.exit("scan_shift: the chains to be spoiled cannot be traced")
    netlist_path = out / "spoiled.v"
    netlist_path.write_text(spoil(netlist, chains))
    netlist = Netlist(netlist_path.read_text())
    chains, off_chain, scan_count = trace(netlist, output_pins)

results = None
if not missing:
    results = simulate(netlist_path, netlist, chains, models_text)

print(f"{'chain':<6} {'clock':<10} {'length':>6} {'inverters':>9}  {'scan_out':<9} {'observed':<13} result")
for number, chain in chains.items():
    problems = [f"chain {chain['problem']}"] if chain["problem"] else []
    observed = "-"
    if results is None:
        problems.append("not simulated")
    else:
        problem, delay, inverted = results[number]
        problems += [problem] if problem else []
        if delay is not None:
            observed = f"{delay} {'inverted' if inverted else 'true'}"
    result = "FAIL, " + ", ".join(problems) if problems else "pass"
    print(f"{number:<6} {chain['clock']:<10} {len(chain['flops']):>6} {chain['inverters']:>9}  "
          f"{'inverted' if chain['inverted'] else 'true':<9} {observed:<13} {result}")
    if problems:
        failures.append(f"chain {number}")

print(f"{scan_count} scan flops, {scan_count - len(off_chain)} on the chains")
if off_chain:
    fail(f"{len(off_chain)} scan flops on no chain: {', '.join(sorted(off_chain)[:4])}")
if failures:
    print(f"scan shift: FAIL, {len(failures)} problems")
    sys.exit(1)
print("scan shift: pass")
