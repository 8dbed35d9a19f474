import argparse
import math
import sys

# Power basis of one macro in mW, from the implementation plan (IR budget)
LIMITS_MW = {"fakeram_256x64": 2.5, "fakeregfile_64x64": 1.5}
# Macros of each kind in the block, from the implementation plan (Memories)
COUNTS = {"fakeram_256x64": 17, "fakeregfile_64x64": 4}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

parser = argparse.ArgumentParser()
parser.add_argument("table", help="power/instances.tsv of a signoff power run")
parser.add_argument("--spoil", metavar="COPY", help="write a copy with one fakeram at 3 mW and stop")
parser.add_argument("--negative", action="store_true", help="mark every line as part of a negative case")
arguments = parser.parse_args()

prefix = "negative case, failure intended: " if arguments.negative else ""


def say(message):
    print(f"{prefix}check_macro_power: {message}")


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


# READ
try:
    with open(arguments.table) as table:
        lines = table.read().splitlines()
except OSError as error:
    stop(f"cannot read {arguments.table}: {error.strerror}")
if not lines or lines[0].split("\t") != HEADER:
    stop(f"{arguments.table} does not begin with the header {' '.join(HEADER)}, so its format is unknown")

rows = []
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != len(HEADER):
            raise ValueError
        watts = [float(field) for field in fields[2:]]
        if not all(math.isfinite(value) and value >= 0 for value in watts):
            raise ValueError
    except ValueError:
        stop(f"{arguments.table} line {number} is not an instance row: {line[:120]!r}")
    # A total that is not the sum of its parts means the columns are not what the header says.
    if abs(sum(watts[:3]) - watts[3]) > 1e-3 * watts[3] + 1e-12:
        stop(f"{arguments.table} line {number}: the total is not the sum of internal, switching and leakage power")
    rows.append((fields[0], fields[1], watts))

names = [row[0] for row in rows]
if len(set(names)) != len(names):
    stop(f"{arguments.table} names an instance twice")

# NEGATIVE TEST INPUT
# The first fakeram's parts are scaled up to 3 mW in total.
if arguments.spoil:
    index = next((index for index, row in enumerate(rows) if row[1] == "fakeram_256x64"), None)
    if index is None:
        stop(f"{arguments.table} has no fakeram_256x64 to spoil")
    name, cell, watts = rows[index]
    scale = 3.0e-3 / watts[3]
    lines[index + 1] = "\t".join([name, cell] + [f"{value * scale:.6e}" for value in watts])
    with open(arguments.spoil, "w") as copy:
        copy.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.spoil} with {name} at 3.000 mW")
    sys.exit(0)

# CHECK
failures = []
say(f"{'instance':62s} {'cell':18s} {'state':6s} {'mW':>7s} {'limit':>6s}")
for cell, limit in LIMITS_MW.items():
    macros = sorted(row for row in rows if row[1] == cell)
    if len(macros) != COUNTS[cell]:
        failures.append(f"{len(macros)} instances of {cell}, {COUNTS[cell]} expected")
    for name, _, watts in macros:
        milliwatts = watts[3] * 1e3
        # A gated macro that was never clocked draws leakage only.
        state = "active" if watts[0] + watts[1] > 1e-6 else "idle"
        verdict = "ok" if milliwatts <= limit else "FAIL"
        say(f"{name:62s} {cell:18s} {state:6s} {milliwatts:7.3f} {limit:6.2f} {verdict}")
        if milliwatts > limit:
            failures.append(f"{name} draws {milliwatts:.3f} mW, above {limit} mW")

total = sum(row[2][3] for row in rows if row[1] in LIMITS_MW) * 1e3
say(f"{len(rows)} instances read, macros {total:.2f} mW together")
for failure in failures:
    say(f"FAIL {failure}")
sys.exit(1 if failures else 0)
