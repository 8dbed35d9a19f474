"""Checks a release's timing models at the block's inputs, the way a chip would read them.

    python3 scripts/check_input_views.py VIEWS --top merseburg_eqt --corner ss \
        --cell-lib INVBUF.lib --out DIR [--min-lib LIB] [--max-lib LIB] [--measure-only]

The block's own report VIEWS/TOP_CORNER_inputs.txt (flow/input_requirements.tcl) gives, for
each clocked input and each edge, the latest arrival at the port that meets setup and the
earliest that meets hold, from the routed database. This script builds a top level whose
ports wire straight to the block, reads the block's late twin under read_liberty -max and
its early twin under read_liberty -min (or the libraries given), applies the clocks,
uncertainties, global derates and driving cell of the views' SDC, and reads the same two
figures from the model's setup and hold arcs in OpenSTA (flow/input_requirements_procs.tcl).

It passes when, at every input and edge, the model
- allows no arrival later than the block does, nor one earlier, by more than 2 ps (the
  tables' interpolation and the pin's capacitance): optimism hides a miss at the top;
- and is at most 30 ps more pessimistic than the block, at either end of the window.
A missing file, an input that the block times and the model doesn't, or an unparsed line
fails. With --measure-only it writes the model's windows (DIR/chip_inputs.txt), from which
scripts/twin_liberty.py corrects the twins, and applies no limits.
"""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_views import ViewError, read_ports  # noqa: E402

OPTIMISM_LIMIT = 2.0
PESSIMISM_LIMIT = 30.0
PROCS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "input_requirements_procs.tcl")
SDC_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_timing_derate", "set_driving_cell")


def read_requirements(path):
    """flow/input_requirements_procs.tcl's report: (port, edge) -> (clock, latest, earliest)."""
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    found = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("# inputs without a clocked setup and hold check"):
            ended = True
            continue
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5 or words[2] not in ("rise", "fall"):
            raise ViewError(f"{path}:{number}: unparsed line: {line.strip()}")
        found[(words[0], words[2])] = (words[1], float(words[3]), float(words[4]))
    if not ended or not found:
        raise ViewError(f"{path}: incomplete report")
    return found


def sdc_lines(path):
    """The views' SDC commands that a top level repeats: clocks, uncertainty, global derates
    and the driving cell. Derates on named library cells (the memories) stay inside the block."""
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    lines = []
    for line in open(path):
        line = line.strip()
        if line.startswith(SDC_COMMANDS) and "get_lib_cells" not in line:
            lines.append(line)
    for command in ("create_clock", "set_driving_cell"):
        if not any(line.startswith(command) for line in lines):
            raise ViewError(f"{path}: no {command}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell-lib", required=True, help="the corner's library of the driving cell")
    parser.add_argument("--min-lib")
    parser.add_argument("--max-lib")
    parser.add_argument("--block-report", help="the block's own report, by default the views' one of the corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--measure-only", action="store_true", help="write the model's windows, apply no limits")
    args = parser.parse_args()
    late = args.max_lib or os.path.join(args.views, f"{args.top}_{args.corner}_late.lib")
    early = args.min_lib or os.path.join(args.views, f"{args.top}_{args.corner}_early.lib")
    block_report = args.block_report or os.path.join(args.views, f"{args.top}_{args.corner}_inputs.txt")
    try:
        for path in (late, early, args.cell_lib, PROCS):
            if not os.path.isfile(path):
                raise ViewError(f"{path} is missing")
        block = read_requirements(block_report)
        ports = read_ports(os.path.join(args.views, f"{args.top}.v"), args.top)
        sdc = sdc_lines(os.path.join(args.views, f"{args.top}.sdc"))
        clocks = {}
        for (port, _), (clock, _, _) in block.items():
            if port.split("[")[0] not in ports:
                raise ViewError(f"{port} is not a port of {args.top}")
            clocks[port] = clock

        # the top level: every port of the block on a top port of the same name
        os.makedirs(args.out, exist_ok=True)
        names = sorted(ports)
        lines = [f"module chip ({', '.join(names)});"]
        lines += [f"  {direction} {width} {name};" for name, (direction, width) in sorted(ports.items())]
        lines.append(f"  {args.top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
        lines.append("endmodule")
        top = os.path.join(args.out, "chip.v")
        open(top, "w").write("\n".join(lines) + "\n")

        report = os.path.join(args.out, "chip_inputs.txt")
        script = [f"read_liberty {args.cell_lib}", f"read_liberty -max {late}", f"read_liberty -min {early}",
                  f"read_verilog {top}", "link_design chip"]
        script += sdc
        for port, clock in sorted(clocks.items()):
            script.append(f"set_input_delay 0 -clock {clock} -max [get_ports {{{port}}}]")
            script.append(f"set_input_delay 0 -clock {clock} -min [get_ports {{{port}}}]")
        script += ["set_propagated_clock [all_clocks]", f"source {os.path.abspath(PROCS)}",
                   f"set unclocked [write_input_requirements {report} "
                   f"{{Input requirements at {args.corner.upper()}, read from the model}} "
                   f"{{{' '.join(sorted(clocks))}}}]",
                   'puts "UNCLOCKED [llength $unclocked]"']
        tcl = os.path.join(args.out, "chip.tcl")
        open(tcl, "w").write("\n".join(script) + "\n")
        result = subprocess.run(["sta", "-no_splash", "-exit", tcl], capture_output=True, text=True, timeout=900)
        open(os.path.join(args.out, "sta.log"), "w").write(result.stdout + result.stderr)
        if result.returncode != 0 or "Error" in result.stdout + result.stderr:
            raise ViewError(f"sta failed, see {args.out}/sta.log")
        model = read_requirements(report)
        missing = sorted(set(block) - set(model))
        if missing:
            raise ViewError(f"{len(missing)} input edges that the block times have no check in the model, "
                            f"the first {missing[0][0]} {missing[0][1]}")
    except (ViewError, subprocess.TimeoutExpired) as error:
        print(f"check_input_views: FAIL {error}")
        return 1

    if args.measure_only:
        print(f"check_input_views: {args.corner.upper()}, the windows of {len({p for p, _ in model})} inputs "
              f"read from the model into {report}; no limits applied")
        return 0

    problems = []
    worst = {"late_later": (0.0, ""), "late_earlier": (0.0, ""), "early_earlier": (0.0, ""), "early_later": (0.0, "")}

    def note(key, value, where):
        if value > worst[key][0]:
            worst[key] = (value, where)

    for key, (clock, latest, earliest) in sorted(block.items()):
        model_clock, model_latest, model_earliest = model[key]
        where = f"{key[0]} {key[1]}"
        if model_clock != clock:
            problems.append(f"{where}: captured by {clock} in the block and {model_clock} in the model")
        note("late_later", model_latest - latest, where)
        note("late_earlier", latest - model_latest, where)
        note("early_earlier", earliest - model_earliest, where)
        note("early_later", model_earliest - earliest, where)
        if model_latest > latest + OPTIMISM_LIMIT:
            problems.append(f"{where}: the model allows an arrival up to {model_latest:.1f} ps, "
                            f"the block meets setup up to {latest:.1f} ps")
        if model_earliest < earliest - OPTIMISM_LIMIT:
            problems.append(f"{where}: the model allows an arrival from {model_earliest:.1f} ps, "
                            f"the block meets hold from {earliest:.1f} ps")
        if model_latest < latest - PESSIMISM_LIMIT:
            problems.append(f"{where}: the model's setup ends at {model_latest:.1f} ps, "
                            f"{latest - model_latest:.1f} ps before the block's {latest:.1f} ps")
        if model_earliest > earliest + PESSIMISM_LIMIT:
            problems.append(f"{where}: the model's hold begins at {model_earliest:.1f} ps, "
                            f"{model_earliest - earliest:.1f} ps after the block's {earliest:.1f} ps")
    for problem in problems[:20]:
        print(f"check_input_views: FAIL {problem}")
    inputs = len({port for port, _ in block})
    print(f"check_input_views: {args.corner.upper()}, {inputs} clocked inputs, rise and fall, read from the model "
          f"against the block's own timing: latest arrival from {worst['late_earlier'][0]:.1f} ps earlier "
          f"({worst['late_earlier'][1] or '-'}) to {worst['late_later'][0]:.1f} ps later "
          f"({worst['late_later'][1] or '-'}), earliest arrival from {worst['early_earlier'][0]:.1f} ps earlier "
          f"({worst['early_earlier'][1] or '-'}) to {worst['early_later'][0]:.1f} ps later "
          f"({worst['early_later'][1] or '-'}); {len(problems)} outside the limits")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
