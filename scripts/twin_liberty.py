"""Writes the early (hold) or late (setup) twin of a block's Liberty model.

    python3 scripts/twin_liberty.py MODEL.lib OUTPUTS.txt TWIN.lib --edge early|late \
        --top merseburg_eqt [--load-ff 5]

OpenSTA's write_timing_model gives each output one clock-to-output arc. It comes from the
latest path to the pin, so a top level that reads hold from the model sees the output change
later than it can; and its table leaves out the output net's wire delay and the late derate
on the port buffer, so at SS it lies up to 13 ps before the block's own latest arrival
(run V1). The twins correct the clock-to-output tables (cell_rise and cell_fall of each
rising_edge or falling_edge arc) of every clocked output with flow/output_arrivals.tcl's
report, at the constraints' output load:
- early: the later of the two edges moves to the earliest arrival, or stays where it is if it
  is already earlier;
- late: the later edge moves to the latest arrival, or stays where it is if it is already
  later.
The other edge and every other load move by the same amount, which keeps the table's load
dependence (the port buffer's). So the early twin is never later than the block and the late
twin never earlier. Transitions, capacitances, clock tree arcs and input checks are the
model's. The library is renamed <library>_early or <library>_late. A top level reads the
late twin with read_liberty -max and the early twin with read_liberty -min.

The script reads its own output again and fails unless every clocked output lies where it
was moved, and no clocked output of the model is missing from the report.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_views import ViewError, liberty_groups, read_arrivals, read_liberty  # noqa: E402

CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")


def at_load(index, values, load):
    k = max(1, min(len(index) - 1, next((i for i, x in enumerate(index) if x >= load), len(index) - 1)))
    x0, x1, y0, y1 = index[k - 1], index[k], values[k - 1], values[k]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def latest_at_load(pin, load):
    worst = None
    for key, tables in pin["arcs"].items():
        if key[1] not in CLOCK_TO_OUTPUT:
            continue
        for name in DELAY_TABLES:
            if name in tables:
                index, values = tables[name]
                if len(index) != len(values) or len(index) < 2:
                    raise ViewError(f"{name} of a clock-to-output arc is not a table over the load")
                value = at_load(index, values, load)
                worst = value if worst is None else max(worst, value)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("model")
    parser.add_argument("outputs")
    parser.add_argument("twin")
    parser.add_argument("--edge", choices=("early", "late"), required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--load-ff", type=float, default=5.0)
    args = parser.parse_args()
    try:
        text = open(args.model).read()
        pins = read_liberty(args.model, args.top)
        arrivals = read_arrivals(args.outputs)

        # the shift of each clocked output, from the model's own table at the load
        shifts = {}
        targets = {}
        for name, (clock, earliest, latest) in arrivals.items():
            if name not in pins:
                raise ViewError(f"{args.outputs}: output {name} is not a pin of the model")
            modelled = latest_at_load(pins[name], args.load_ff)
            if modelled is None:
                raise ViewError(f"{args.model}: output {name} has no clock-to-output arc")
            if args.edge == "early":
                shifts[name] = min(0.0, earliest - modelled)
            else:
                shifts[name] = max(0.0, latest - modelled)
            targets[name] = modelled + shifts[name]
        for name, pin in pins.items():
            if pin["direction"] == "output" and name not in shifts and latest_at_load(pin, args.load_ff) is not None:
                raise ViewError(f"{args.model}: clocked output {name} is missing from {args.outputs}")

        # rewrite the values of the delay tables inside those arcs
        edits = []
        groups = list(liberty_groups(text, args.model))
        for depth, header, start, end in groups:
            match = re.match(r'pin\s*\(\s*"?([^")]*)"?\s*\)', header)
            if not match or match.group(1) not in shifts:
                continue
            shift = shifts[match.group(1)]
            for _, theader, tstart, tend in groups:
                if not theader.startswith("timing") or not (start <= tstart and tend <= end):
                    continue
                ttype = re.search(r'timing_type\s*:\s*"?(\w+)', text[tstart:tend])
                if not ttype or ttype.group(1) not in CLOCK_TO_OUTPUT:
                    continue
                for _, dheader, dstart, dend in groups:
                    if not (tstart <= dstart and dend <= tend) or dheader.split("(")[0].strip() not in DELAY_TABLES:
                        continue
                    values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', text[dstart:dend])
                    if values is None:
                        raise ViewError(f"{args.model}: {match.group(1)} {dheader} has no values")
                    numbers = [float(v) for v in values.group(1).split(",")]
                    new = ",".join(f"{v + shift:.5f}" for v in numbers)
                    edits.append((dstart + values.start(1), dstart + values.end(1), new))
        if len({(a, b) for a, b, _ in edits}) != len(edits):
            raise ViewError("a table was edited twice")
        out = text
        for a, b, new in sorted(edits, reverse=True):
            out = out[:a] + new + out[b:]
        library = re.search(r'library\s*\(\s*"?([^")\s]*)"?\s*\)', out)
        if library is None:
            raise ViewError(f"{args.model}: no library group")
        out = out[:library.start(1)] + library.group(1) + "_" + args.edge + out[library.end(1):]
        with open(args.twin + ".new", "w") as handle:
            handle.write(out)

        # read it back: the later edge at the load lies where it was moved
        twin = read_liberty(args.twin + ".new", args.top)
        worst = 0.0
        for name, (clock, earliest, latest) in arrivals.items():
            value = latest_at_load(twin[name], args.load_ff)
            worst = max(worst, abs(value - targets[name]))
            wrong_side = value > earliest + 0.01 if args.edge == "early" else value < latest - 0.01
            if abs(value - targets[name]) > 0.01 or wrong_side:
                raise ViewError(f"{args.twin}: {name} lies at {value:.3f} ps at {args.load_ff} fF, "
                                f"not at {targets[name]:.3f} ps (earliest {earliest:.3f}, latest {latest:.3f})")
        os.replace(args.twin + ".new", args.twin)
    except ViewError as error:
        print(f"twin_liberty: FAIL {error}")
        return 1
    moved = [name for name, shift in shifts.items() if shift != 0.0]
    largest = max(shifts, key=lambda name: abs(shifts[name]))
    print(f"twin_liberty: {args.twin}: {len(moved)} of {len(shifts)} clocked outputs moved "
          f"{'earlier' if args.edge == 'early' else 'later'}, by up to {abs(shifts[largest]):.1f} ps "
          f"({largest}), {len(edits)} tables; read back within {worst:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
