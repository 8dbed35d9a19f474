#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

COUNT_MAX = 65535
SYMBOLS = 16384


def read_log(path):
    writebacks, starts, errors, finished = [], [], [], False
    if not path.exists():
        return writebacks, starts, [f"no result file {path}"], False
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "writeback":
            writebacks.append((int(fields[2], 16), int(fields[3], 16)))
        elif fields[0] == "start":
            starts.append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] == "error":
            errors.append(" ".join(fields[2:]))
        elif fields[0] == "errors":
            finished = True
    return writebacks, starts, errors, finished


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=Path)
    parser.add_argument("results", type=Path, nargs="+", help="result_wN.txt of each width")
    parser.add_argument("--flip", help="WINDOW:BIT, flip one bit of an expected entry")
    args = parser.parse_args()

    expected = []
    for line in (args.case / "expected.txt").read_text().splitlines():
        onu, entry, back_to_back = line.split()
        expected.append((int(onu, 16), int(entry, 16), back_to_back == "1"))
    if args.flip:
        window, bit = (int(field) for field in args.flip.split(":"))
        onu, entry, back_to_back = expected[window]
        expected[window] = (onu, entry ^ (1 << bit), back_to_back)

    passed = failed = 0

    def check(ok, name, detail=""):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {name}{detail}")

    for path in args.results:
        width = int(path.stem.rsplit("_w", 1)[1])
        nominal = math.ceil(SYMBOLS / width)
        writebacks, starts, errors, finished = read_log(path)
        tag = f"W={width}"

        # ENTRIES
        check(len(writebacks) == len(expected), f"{tag} write-backs", f": {len(writebacks)} of {len(expected)}")
        for index, (onu, entry, _) in enumerate(expected):
            if index >= len(writebacks):
                continue
            got_onu, got_entry = writebacks[index]
            check(got_onu == onu and got_entry == entry, f"{tag} window {index}",
                  f"\n  expected ONU {onu:02x} {entry:048x}\n  got      ONU {got_onu:02x} {got_entry:048x}")

        # WINDOW CYCLES
        check(len(starts) == len(expected), f"{tag} starts", f": {len(starts)} of {len(expected)}")
        previous = None
        for index, start, value in starts:
            if previous is None:
                check(value == 0, f"{tag} window_cycles before the second start", f": {value}")
            else:
                gap = min(start - previous, COUNT_MAX)
                check(value == gap, f"{tag} window_cycles at window {index}", f": {value}, start gap {gap}")
                if expected[index][2]:
                    check(value == nominal, f"{tag} back-to-back window {index}", f": {value}, expected {nominal}")
            previous = start

        # BENCH
        check(finished, f"{tag} bench finished")
        for error in errors:
            check(False, f"{tag} bench", f": {error}")

        gaps = [b[1] - a[1] for a, b in zip(starts, starts[1:])]
        print(f"{tag}: start gaps {gaps}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
