"""Prints sign-off's slack items of two runs side by side, as an RST table for the run record.

    python3 eco/tap_zero/compare_slack.py BEFORE/report.json AFTER/report.json
"""
import json
import re
import sys

CHECKS = ["setup", "output_setup", "hold", "output_hold", "recovery", "removal"]


def slacks(path):
    items = json.load(open(path))["checks"]["slack"]["items"]
    result = {}
    for item in items:
        match = re.match(r"([\d.-]+) ns", item["text"])
        if match:
            result[item["name"]] = float(match.group(1)) * 1000
    return result


before, after = (slacks(path) for path in sys.argv[1:3])
print(".. list-table::\n   :header-rows: 1\n")
print("   * - check\n     - mode\n     - corner\n     - release 1.0 (ps)\n     - release 1.1 (ps)\n     - change (ps)")
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for check in CHECKS:
            name = f"{check}/{mode}/{corner}"
            if name not in before or name not in after:
                continue
            print(f"   * - {check}\n     - {mode}\n     - {corner}\n     - {before[name]:.1f}\n"
                  f"     - {after[name]:.1f}\n     - {after[name] - before[name]:+.1f}")
