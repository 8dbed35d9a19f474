"""Writes the early (hold) or late (setup) twin of a block's Liberty model.

    python3 scripts/twin_liberty.py MODEL.lib OUTPUTS.txt TWIN.lib --edge early|late \
        --top merseburg_eqt [--load-ff 5] --inputs INPUTS.txt --model-inputs CHIP_INPUTS.txt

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
twin never earlier.

The model's setup and hold arcs at the inputs leave out the block's derates on its clock
tree and input paths, and count the constraints' driving cell in once more at a top level
(run V3). Both twins correct every setup and hold constraint (rise_constraint and
fall_constraint of each setup_* and hold_* arc) of every clocked input: INPUTS.txt is the
block's own window at each input and edge (flow/input_requirements.tcl), CHIP_INPUTS.txt the
same window read from this model in a top level with the same clocks, derates and driving
cell (scripts/check_input_views.py). A setup constraint grows by the amount by which the
model's latest arrival lies after the block's, a hold constraint by the amount by which its
earliest lies before the block's (a negative amount shrinks it), so that both twins give the
block's window at that driving cell.

Transitions, capacitances and clock tree arcs are the model's. The library is renamed
<library>_early or <library>_late. A top level reads the late twin with read_liberty -max and
the early twin with read_liberty -min.

The script reads its own output again and fails unless every clocked output lies where it
was moved and every input constraint moved by its amount, and unless every clocked output of
the model is in the output report and every input of the input reports has its arcs.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_views import ViewError, liberty_groups, read_arrivals, read_liberty  # noqa: E402
from check_input_views import read_requirements  # noqa: E402

CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}


def check_kind(timing_type):
    """setup or hold for a constraint arc's type, else None."""
    if timing_type and timing_type.startswith(("setup_", "hold_")):
        return timing_type.split("_")[0]
    return None


def input_amounts(inputs, model_inputs, pins):
    """{(pin, check, edge): ps} by which each input constraint of the model grows."""
    block = read_requirements(inputs)
    model = read_requirements(model_inputs)
    amounts = {}
    for (name, edge), (clock, latest, earliest) in block.items():
        if (name, edge) not in model:
            raise ViewError(f"{model_inputs}: input {name} {edge} is missing")
        model_clock, model_latest, model_earliest = model[(name, edge)]
        if model_clock != clock:
            raise ViewError(f"{name}: captured by {clock} in the block and {model_clock} in the model")
        if name not in pins:
            raise ViewError(f"{inputs}: input {name} is not a pin of the model")
        kinds = {check_kind(key[1]) for key in pins[name]["arcs"]}
        if not {"setup", "hold"} <= kinds:
            raise ViewError(f"the model has no setup and hold arcs at {name}")
        amounts[(name, "setup", edge)] = model_latest - latest
        amounts[(name, "hold", edge)] = earliest - model_earliest
    return amounts


def constraint_values(pins, name):
    """{(check, related pin, timing type, edge): values} of the pin's setup and hold arcs."""
    found = {}
    for key, tables in pins[name]["arcs"].items():
        kind = check_kind(key[1])
        if kind is None:
            continue
        for table, edge in CONSTRAINT_TABLES.items():
            if table in tables:
                found[(kind, key[0], key[1], edge)] = tables[table][1]
    return found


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


def table_edits(text, groups, path, amount_of):
    """(start, end, new values) for every table of every pin's timing groups that
    amount_of(pin, timing type, table name) gives an amount for: each value plus that amount."""
    edits = []
    for _, header, start, end in groups:
        match = re.match(r'pin\s*\(\s*"?([^")]*)"?\s*\)', header)
        if not match:
            continue
        for _, theader, tstart, tend in groups:
            if not theader.startswith("timing") or not (start <= tstart and tend <= end):
                continue
            ttype = re.search(r'timing_type\s*:\s*"?(\w+)', text[tstart:tend])
            if not ttype:
                continue
            for _, vheader, vstart, vend in groups:
                if not (tstart <= vstart and vend <= tend):
                    continue
                amount = amount_of(match.group(1), ttype.group(1), vheader.split("(")[0].strip())
                if amount is None:
                    continue
                values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', text[vstart:vend])
                if values is None:
                    raise ViewError(f"{path}: {match.group(1)} {vheader} has no values")
                numbers = [float(v) for v in values.group(1).split(",")]
                new = ",".join(f"{v + amount:.5f}" for v in numbers)
                edits.append((vstart + values.start(1), vstart + values.end(1), new))
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("model")
    parser.add_argument("outputs")
    parser.add_argument("twin")
    parser.add_argument("--edge", choices=("early", "late"), required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--load-ff", type=float, default=5.0)
    parser.add_argument("--inputs", required=True, help="the block's input windows (flow/input_requirements.tcl)")
    parser.add_argument("--model-inputs", required=True,
                        help="the same windows read from MODEL in a top level (scripts/check_input_views.py)")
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
        amounts = input_amounts(args.inputs, args.model_inputs, pins)
        input_pins = {name for name, _, _ in amounts}

        # rewrite the values of the delay and constraint tables inside those arcs
        groups = list(liberty_groups(text, args.model))

        def output_shift(name, timing_type, table):
            if name in shifts and timing_type in CLOCK_TO_OUTPUT and table in DELAY_TABLES:
                return shifts[name]
            return None

        def input_amount(name, timing_type, table):
            kind = check_kind(timing_type)
            if name in input_pins and kind is not None and table in CONSTRAINT_TABLES:
                return amounts[(name, kind, CONSTRAINT_TABLES[table])]
            return None

        edits = table_edits(text, groups, args.model, output_shift)
        output_tables = len(edits)
        edits += table_edits(text, groups, args.model, input_amount)
        input_tables = len(edits) - output_tables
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
        for name in sorted(input_pins):
            before, after = constraint_values(pins, name), constraint_values(twin, name)
            if set(before) != set(after) or not before:
                raise ViewError(f"{args.twin}: the setup and hold arcs of {name} differ from the model's")
            for key, values in before.items():
                amount = amounts[(name, key[0], key[3])]
                if len(values) != len(after[key]) or any(abs(b - a - amount) > 0.01 for a, b in zip(values, after[key])):
                    raise ViewError(f"{args.twin}: {name} {key[2]} {key[3]} did not move by {amount:.3f} ps")
        os.replace(args.twin + ".new", args.twin)
    except ViewError as error:
        print(f"twin_liberty: FAIL {error}")
        return 1
    moved = [name for name, shift in shifts.items() if shift != 0.0]
    largest = max(shifts, key=lambda name: abs(shifts[name]))
    print(f"twin_liberty: {args.twin}: {len(moved)} of {len(shifts)} clocked outputs moved "
          f"{'earlier' if args.edge == 'early' else 'later'}, by up to {abs(shifts[largest]):.1f} ps "
          f"({largest}), {output_tables} tables; read back within {worst:.3f} ps")
    setup = {key: value for key, value in amounts.items() if key[1] == "setup"}
    hold = {key: value for key, value in amounts.items() if key[1] == "hold"}
    print(f"twin_liberty: {args.twin}: setup and hold of {len(input_pins)} clocked inputs corrected, "
          f"{input_tables} tables: setup constraints by {min(setup.values()):+.1f} to {max(setup.values()):+.1f} ps, "
          f"hold constraints by {min(hold.values()):+.1f} to {max(hold.values()):+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
