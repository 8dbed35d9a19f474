"""Judges a run of release 1.3's bench on release 1.2's RTL, which must fail in the mends' groups.

The run must end in the bench's verdict BENCH FAIL; every failure it prints must lie in one of
the named groups, with at least one in each; none may be a self-check of the bench ("bench:
...") or its watchdog; and the bench must have printed every failure it counted (80 at most).
Exits 1 otherwise, and 2 on a log that can't be read.

    python3 eco/release_1_3/negative.py LOG --group NAME [--group NAME ...]
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--group", action="append", required=True)
args = parser.parse_args()
try:
    lines = open(args.log, errors="replace").read().splitlines()
except OSError as error:
    print(f"FAIL {args.log}: {error}")
    sys.exit(2)

failure = re.compile(r"^BENCH FAIL [0-9.]+ ns \[(.*?)\] (.*)$")
verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL [0-9]+ failed checks)", line)]
problems = []
counts = {group: 0 for group in args.group}
printed = 0
for line in lines:
    if "watchdog" in line:
        problems.append(f"watchdog: {line}")
    match = failure.match(line)
    if not match:
        continue
    printed += 1
    group, message = match.groups()
    print(f"negative case, failure intended: [{group}] {message[:160]}")
    if group not in counts:
        problems.append(f"failure outside the mends' groups: [{group}] {message}")
    else:
        counts[group] += 1
    if message.startswith("bench:"):
        problems.append(f"self-check of the bench failed: {message}")
if len(verdicts) != 1 or not verdicts[0].startswith("BENCH FAIL"):
    problems.append(f"verdict: expected one BENCH FAIL, found {verdicts or 'none'}")
else:
    counted = int(verdicts[0].split()[2])
    if counted != printed or counted > 80:
        problems.append(f"the bench counted {counted} failures and printed {printed}")
for group, count in counts.items():
    print(f"{count} failures in [{group}]")
    if count == 0:
        problems.append(f"no failure in [{group}]")
for problem in problems:
    print(f"FAIL {problem}")
if problems:
    sys.exit(1)
print(f"PASS {args.log}: fails in each of the {len(counts)} groups of the mends and nowhere else")
