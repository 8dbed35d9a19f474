"""Reads the port cones of tap_data from the patched synthesis and checks their function.

    python3 eco/tap_zero/cones.py --netlist SYNTH.v --liberty LIB... --out CONES.json

Each port bit tap_data[i] is traced back through combinational cells to the flop outputs that
feed it. The cone must depend on exactly two registers, the held tap register tap_data_held[i]
and tap_valid, and be their AND over every combination of the two. The result names both
registers as the patched synthesis calls them and as release 1.0 calls them, for the ECO stage.
"""
import argparse
import itertools
import json
import re
import sys

PORT = "tap_data"
WIDTH = 160
HELD = "tap_data_held"
VALID = "tap_valid"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--spoil", action="store_true",
                    help="read the cones as if bit 7 were an OR, which the check must reject")
args = parser.parse_args()


def fail(message):
    sys.exit(f"cones.py: FAIL {message}")


# LIBERTY
# Output pins with their functions, and which cells hold state.
outputs = {}
sequential = set()
for path in args.liberty:
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            pin = None
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch)\s*\(", line):
            sequential.add(cell)
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if pin and re.match(r"\s*direction\s*:\s*output", line):
            outputs.setdefault(cell, {})[pin] = None
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if pin and match and pin in outputs.get(cell, {}):
            outputs[cell][pin] = match.group(1)


def python_expression(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()']", function)
    text = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"\w", token) or token in "(!"
        if operand_start and previous is not None and (re.match(r"\w", previous) or previous in ")'"):
            text.append(" and ")
        text.append({"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or ",
                     "^": " != ", "'": ""}.get(token, token))
        previous = token
    if "'" in tokens:
        fail(f"postfix negation in '{function}' is not read")
    return "".join(text)


# NETLIST
# Cells of yosys' write_verilog: 'MASTER NAME (' then one '.PIN(NET)' a line, then ');'.
text = open(args.netlist).read()
drivers = {}
cells = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master == "module" or master not in outputs:
        continue
    name = name.lstrip("\\")
    pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body, re.S)}
    cells[name] = (master, pins)
    for pin in outputs[master]:
        if pin in pins and pins[pin]:
            drivers[pins[pin]] = (name, pin)


def register_of(name):
    return name.split("$")[0]


# CONES
def trace(net, cone, leaves):
    if net not in drivers:
        fail(f"net {net} in a {PORT} cone has no driver in the netlist")
    name, pin = drivers[net]
    master, pins = cells[name]
    if master in sequential:
        leaves[net] = (name, pin, outputs[master][pin])
        return
    if name in cone:
        return
    cone[name] = master
    for input_pin, input_net in pins.items():
        if input_pin not in outputs[master]:
            trace(input_net, cone, leaves)


def evaluate(net, values, memo):
    if net in values:
        return values[net]
    if net not in memo:
        name, pin = drivers[net]
        master, pins = cells[name]
        inputs = {p: evaluate(n, values, memo) for p, n in pins.items() if p not in outputs[master]}
        memo[net] = bool(eval(python_expression(outputs[master][pin]), {}, inputs))
    return memo[net]


result = []
shared = None
for bit in range(WIDTH):
    port = f"{PORT}[{bit}]"
    cone = {}
    leaves = {}
    trace(port, cone, leaves)
    registers = {register_of(name): (name, pin, function) for name, pin, function in leaves.values()}
    expected = {f"{HELD}[{bit}]", VALID}
    if set(registers) != expected or len(leaves) != 2:
        fail(f"{port} depends on {sorted(registers)}, not on {sorted(expected)}")

    # Each register's value drives its leaf net true or inverted, as the flop's output says.
    leaf_nets = sorted(leaves)
    for held, valid in itertools.product([False, True], repeat=2):
        register_values = {f"{HELD}[{bit}]": held, VALID: valid}
        values = {}
        for net in leaf_nets:
            name, pin, function = leaves[net]
            value = register_values[register_of(name)]
            values[net] = (not value) if function.strip().startswith("!") or "QN" in function else value
        got = evaluate(port, values, {})
        want = (held or valid) if (args.spoil and bit == 7) else (held and valid)
        if got != want:
            fail(f"{port} is {int(got)} for {HELD}[{bit}] = {int(held)} and {VALID} = {int(valid)}")

    result.append({
        "port": port,
        "held_register": registers[f"{HELD}[{bit}]"][0],
        "held_register_release_1_0": registers[f"{HELD}[{bit}]"][0].replace(HELD, PORT, 1),
        "valid_register": registers[VALID][0],
        "cells": sorted(cone.values()),
    })

masters = {}
for entry in result:
    for master in entry["cells"]:
        masters[master] = masters.get(master, 0) + 1
with open(args.out, "w") as out:
    json.dump({"function": f"{PORT}[i] = {HELD}[i] & {VALID}", "bits": result}, out, indent=1)
print(f"cones.py: {WIDTH} cones of {PORT} are {HELD}[i] AND {VALID}")
print("cones.py: cells in the synthesized cones (a shared cell counts in each cone):",
      ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
