import argparse
import csv
import json
import sys
import tomllib
from collections import Counter, defaultdict
from fractions import Fraction
from pathlib import Path

GROUPS = [
    ("macro", "Macros, Liberty"),
    ("basis", "Macros, IR basis"),
    ("clock_tree", "Clock tree buffers"),
    ("clock_gate", "Clock gates"),
    ("clock_pins", "Register clock pins"),
    ("register", "Registers, rest"),
    ("hold", "Hold buffers"),
    ("other", "Other logic"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--report", type=Path, required=True)
parser.add_argument("--signoff", type=Path, required=True)
parser.add_argument("--limits", type=Path, required=True)
parser.add_argument("--tolerance", type=float, required=True, help="percent of sign-off's block power")
parser.add_argument("--voltage", type=float, required=True)
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def read_table(name):
    path = args.report / name
    if not path.is_file():
        fail(f"{path} is missing")
        return []
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def mw(value):
    return float(value) * 1e3


# INPUTS
report_json = args.signoff / "report.json"
if not report_json.is_file():
    fail(f"{report_json} is missing")
    sys.exit(1)
signoff_mw = json.loads(report_json.read_text()).get("figures", {}).get("power_mw")
if signoff_mw is None:
    fail(f"{report_json} has no figure power_mw")
    sys.exit(1)
if not args.limits.is_file():
    fail(f"{args.limits} is missing")
    sys.exit(1)
basis_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})

for corner in ("TT", "SS"):
    problems = args.report / f"problems_{corner}.txt"
    if not problems.is_file():
        fail(f"{problems} is missing, so the {corner} session did not finish")
    elif problems.read_text().strip():
        fail(f"the {corner} session lists {len(problems.read_text().splitlines())} problems in {problems}")

typical = read_table("instances_TT.tsv")
slow = read_table("instances_SS.tsv")
clock_pins = {row["instance"]: row for row in read_table("clock_pins_TT.tsv")}
scan_pins = read_table("scan_connections.tsv")
scan_nets = read_table("scan_nets.tsv")
gates = read_table("clock_gates.tsv")
holds_file = args.report / "scan_holds.txt"
scan_holds = set(holds_file.read_text().split()) if holds_file.is_file() else set()
if not holds_file.is_file():
    fail(f"{holds_file} is missing")
if failures:
    sys.exit(1)

# GROUPS AT TT
# Sums are kept as exact fractions of the session's doubles, so the groups must add up to the
# block total without rounding.
power = {key: [Fraction(0)] * 4 for key, _ in GROUPS}
cells = Counter()
total = [Fraction(0)] * 3
macro_cells = Counter()
for row in typical:
    group = row["group"]
    values = [Fraction(float(row[column])) for column in ("internal_w", "switching_w", "leakage_w")]
    total = [a + b for a, b in zip(total, values)]
    cells[group] += 1
    if group == "macro":
        macro_cells[row["cell"]] += 1
    if group == "register":
        if row["instance"] not in clock_pins:
            fail(f"register {row['instance']} is missing from the clock pin evaluation")
            continue
        clock_part = Fraction(float(clock_pins[row["instance"]]["internal_w"]))
        power["clock_pins"][0] += clock_part
        values[0] -= clock_part
    for column in range(3):
        power[group][column] += values[column]
cells["clock_pins"] = cells["register"]
tree_kinds = Counter()
for row in typical:
    if row["group"] == "clock_tree":
        name = row["instance"]
        tree_kinds["clkbuf_core" if name.startswith("clkbuf_core_") else "clkbuf" if name.startswith("clkbuf_") else "other"] += 1

for cell, count in macro_cells.items():
    power["basis"][3] += Fraction(basis_mw.get(cell, 0.0)) / 1000 * count
cells["basis"] = sum(count for cell, count in macro_cells.items() if cell in basis_mw)

liberty_total = sum(total)
block_total = liberty_total + power["basis"][3]
group_total = sum(sum(values) for values in power.values())

# LEAKAGE AT SS
leakage_slow = defaultdict(Fraction)
typical_names = {row["instance"] for row in typical}
slow_names = {row["instance"] for row in slow}
if typical_names != slow_names:
    fail(f"the SS session has {len(slow_names - typical_names)} instances more and {len(typical_names - slow_names)} fewer than TT")
slow_group = {row["instance"]: row["group"] for row in slow}
for row in typical:
    if slow_group.get(row["instance"], row["group"]) != row["group"]:
        fail(f"{row['instance']} is {row['group']} at TT and {slow_group[row['instance']]} at SS")
        break
for row in slow:
    leakage_slow[row["group"]] += Fraction(float(row["leakage_w"]))

# SCAN CONNECTIONS
switched = sum(float(net["density_per_s"]) * float(net["scan_cap_f"]) for net in scan_nets)
scan_power_mw = 0.5 * args.voltage ** 2 * switched * 1e3
scan_length = sum(float(pin["manhattan_um"]) for pin in scan_pins)
scan_direct = sum(float(net["wire_cap_f"]) + float(net["pin_cap_f"]) for net in scan_nets if net["other_loads"] == "0")
shared_nets = [net for net in scan_nets if net["other_loads"] != "0"]
toggling = sum(float(pin["density_per_s"]) > 0 for pin in scan_pins)
hold_rows = [row for row in typical if row["instance"] in scan_holds]
hold_mw = sum(mw(row[column]) for row in hold_rows for column in ("internal_w", "switching_w", "leakage_w"))
if len(hold_rows) != len(scan_holds):
    fail(f"{len(scan_holds) - len(hold_rows)} hold buffers on scan paths are missing from the TT table")

# CLOCK GATES
open_gates = [gate for gate in gates if float(gate["ena_duty"]) >= 0.5]
gate_cells = sum(1 for row in typical if row["cell"].startswith("ICG"))
if len(gates) != gate_cells:
    fail(f"{len(gates)} clock gates listed, and the block has {gate_cells} ICG cells")
with open(args.report / "clock_gate_enables.tsv", "w") as stream:
    stream.write("gate\tcell\tena_toggles_per_ns\tena_duty\tgclk_toggles_per_ns\tregisters\tstate\n")
    for gate in sorted(gates, key=lambda gate: float(gate["ena_duty"])):
        state = "mostly open" if float(gate["ena_duty"]) >= 0.5 else "mostly closed"
        stream.write(f"{gate['gate']}\t{gate['cell']}\t{float(gate['ena_density_per_s']) * 1e-9:.6f}\t{float(gate['ena_duty']):.6f}\t"
                     f"{float(gate['gclk_density_per_s']) * 1e-9:.6f}\t{gate['registers']}\t{state}\n")

# CHECKS
tolerance_mw = signoff_mw * args.tolerance / 100
difference_mw = float(block_total) * 1e3 - signoff_mw
if group_total != block_total:
    fail(f"the groups add up to {float(group_total) * 1e3:.9f} mW, and the block total is {float(block_total) * 1e3:.9f} mW")
if abs(difference_mw) > tolerance_mw:
    fail(f"the block total {float(block_total) * 1e3:.3f} mW differs from sign-off's power_mw {signoff_mw:.3f} mW "
         f"by {difference_mw:+.3f} mW, more than {args.tolerance} % ({tolerance_mw:.3f} mW)")
# The memories have Liberty at TT only, so the corner ratio is taken over the standard cells.
leakage_typical = total[2]
cells_typical = leakage_typical - power["macro"][2]
cells_slow = sum(leakage_slow.values()) - leakage_slow["macro"]
ratio = float(cells_slow / cells_typical) if cells_typical else 0.0
if not 3 <= ratio <= 15:
    fail(f"standard cell leakage at SS is {ratio:.2f} times TT, outside 3 to 15, so a corner has the wrong libraries")

# REPORT
lines = []
lines.append(f"POWER BY GROUP, TT 0.7 V, {args.signoff}/activity workload, mW")
lines.append(f"{'group':<22}{'cells':>7}{'internal':>11}{'switching':>11}{'leakage':>11}{'basis':>11}{'total':>11}")
for key, label in GROUPS:
    values = [float(value) * 1e3 for value in power[key]]
    count = f"({cells[key]})" if key == "clock_pins" else str(cells[key])
    lines.append(f"{label:<22}{count:>7}" + "".join(f"{value:11.4f}" for value in values) + f"{sum(values):11.4f}")
sums = [float(sum(power[key][column] for key, _ in GROUPS)) * 1e3 for column in range(4)]
counted = sum(count for key, count in cells.items() if key not in ("clock_pins", "basis"))
lines.append(f"{'Block total':<22}{counted:>7}" + "".join(f"{value:11.4f}" for value in sums) + f"{float(block_total) * 1e3:11.4f}")
standard = float(block_total - sum(power["macro"]) - power["basis"][3]) * 1e3
lines.append(f"{'Standard cells':<22}{counted - cells['macro']:>7}{'':>44}{standard:11.4f}")
lines.append(f"Clock tree buffers: clkbuf_core_* {tree_kinds['clkbuf_core']}, other clkbuf_* {tree_kinds['clkbuf']}, port and repair buffers {tree_kinds['other']}")
lines.append("Register clock pins are the registers' internal power with every other register and memory pin stopped,")
lines.append("and their cells are the registers, counted once.")
lines.append("")
lines.append("LEAKAGE BY GROUP, mW")
lines.append(f"{'group':<22}{'TT':>11}{'SS':>11}{'SS/TT':>8}")
for key, label in GROUPS:
    if key in ("basis", "clock_pins"):
        continue
    typical_leak = float(power[key][2]) * 1e3
    slow_leak = float(leakage_slow[key]) * 1e3
    lines.append(f"{label:<22}{typical_leak:11.4f}{slow_leak:11.4f}{(slow_leak / typical_leak if typical_leak else 0):8.2f}")
lines.append(f"{'Standard cells':<22}{float(cells_typical) * 1e3:11.4f}{float(cells_slow) * 1e3:11.4f}{ratio:8.2f}")
block_slow = float(sum(leakage_slow.values())) * 1e3
lines.append(f"{'Block':<22}{float(leakage_typical) * 1e3:11.4f}{block_slow:11.4f}{block_slow / float(leakage_typical * 1e3):8.2f}")
lines.append("The memories' Liberty is at TT only, so their SS leakage repeats TT.")
lines.append("")
lines.append("SCAN CONNECTIONS IN FUNCTIONAL MODE")
lines.append(f"SI pins {len(scan_pins)}, toggling in the workload {toggling}, through hold buffers {sum(pin['hold_buffers'] != '0' for pin in scan_pins)}")
lines.append(f"Nets {len(scan_nets)}, scan only {len(scan_nets) - len(shared_nets)} ({scan_direct * 1e15:.1f} fF), shared with functional pins {len(shared_nets)}")
lines.append(f"Manhattan length, driver to SI pin along the path {scan_length:.1f} um")
lines.append(f"Switched capacitance {switched * 1e6:.4f} uF/s ({switched * 1e6:.4f} fF per ns)")
lines.append(f"Power at 0.5 C V^2 per toggle, {args.voltage} V: {scan_power_mw:.4f} mW")
lines.append(f"Hold buffers on scan paths {len(hold_rows)}: {hold_mw:.4f} mW, whose switching power includes part of the line above")
lines.append("")
lines.append("CLOCK GATE ENABLES")
lines.append(f"Gates {len(gates)}, mostly open (ENA duty 0.5 or more) {len(open_gates)}, mostly closed {len(gates) - len(open_gates)}")
lines.append(f"Registers below gates {sum(int(gate['registers']) for gate in gates)}, per gate in clock_gate_enables.tsv")
lines.append("")
lines.append("CHECK AGAINST SIGN-OFF")
lines.append(f"Block total {float(block_total) * 1e3:.4f} mW, sign-off power_mw {signoff_mw:.4f} mW, difference {difference_mw:+.4f} mW "
             f"({difference_mw / signoff_mw * 100:+.3f} %), tolerance {args.tolerance} % ({tolerance_mw:.3f} mW)")
lines.append(f"Groups add up to the block total exactly: {'yes' if group_total == block_total else 'no'}")
text = "\n".join(lines) + "\n"
(args.report / "summary.txt").write_text(text)
print(text, end="")

figures = {
    "block_mw": float(block_total) * 1e3,
    "signoff_power_mw": signoff_mw,
    "difference_mw": difference_mw,
    "tolerance_mw": tolerance_mw,
    "standard_cells_mw": standard,
    "groups_mw": {key: {"internal": float(power[key][0]) * 1e3, "switching": float(power[key][1]) * 1e3,
                        "leakage": float(power[key][2]) * 1e3, "basis": float(power[key][3]) * 1e3, "cells": cells[key]}
                  for key, _ in GROUPS},
    "leakage_ss_mw": {key: float(value) * 1e3 for key, value in leakage_slow.items()},
    "scan": {"si_pins": len(scan_pins), "switched_f_per_s": switched, "power_mw": scan_power_mw,
             "manhattan_um": scan_length, "hold_buffers": len(hold_rows), "hold_buffers_mw": hold_mw},
    "clock_gates": {"count": len(gates), "mostly_open": len(open_gates)},
    "failures": failures,
}
(args.report / "summary.json").write_text(json.dumps(figures, indent=1) + "\n")

if failures:
    print(f"POWER BREAKDOWN FAIL, {len(failures)} failures")
    sys.exit(1)
print("POWER BREAKDOWN PASS")
