"""Checks a release's early and late Liberty twins the way a chip would use them.

    python3 scripts/check_twin_views.py VIEWS --top merseburg_eqt --corner ss \
        --receiver-lib SEQ.lib --receiver DFFHQNx1_ASAP7_75t_R --out DIR [--min-lib LIB] [--max-lib LIB]

Builds a top level with the block and one receiving flop on every clocked output of the
output arrival report, reads the block's late twin under read_liberty -max and its early
twin under read_liberty -min (or the libraries given), and times every receiver with
propagated clocks and the 5 fF output load in OpenSTA. It passes when, at every output,
- the earliest arrival at the receiver lies at most 2 ps after the report's earliest arrival
  at the port (the receiver's pin adds load), and at most 30 ps before it (the twin moves
  both edges by the later edge's shift);
- the latest arrival lies at most 2 ps before the report's latest arrival and at most 30 ps
  after it.
A missing file, an output with no timed path or an unparsed line fails.
"""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_views import ViewError, read_arrivals, read_ports  # noqa: E402

LATER_LIMIT = 2.0     # the receiver's D pin adds about 0.6 fF to the report's 5 fF
EARLIER_LIMIT = 30.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--receiver-lib", required=True)
    parser.add_argument("--receiver", required=True)
    parser.add_argument("--min-lib")
    parser.add_argument("--max-lib")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    late = args.max_lib or os.path.join(args.views, f"{args.top}_{args.corner}_late.lib")
    early = args.min_lib or os.path.join(args.views, f"{args.top}_{args.corner}_early.lib")
    try:
        for path in (late, early, args.receiver_lib):
            if not os.path.isfile(path):
                raise ViewError(f"{path} is missing")
        arrivals = read_arrivals(os.path.join(args.views, f"{args.top}_{args.corner}_outputs.txt"))
        ports = read_ports(os.path.join(args.views, f"{args.top}.v"), args.top)
        clocks = sorted({clock for clock, _, _ in arrivals.values()})
        inputs = {name for name, (direction, _) in ports.items() if direction == "input"}
        missing = [c for c in clocks if c not in inputs]
        if missing:
            raise ViewError(f"clocks {missing} are not input ports of {args.top}")

        # the top level: each output bus on a wire, each reported bit into a receiver
        os.makedirs(args.out, exist_ok=True)
        lines = [f"module chip ({', '.join(clocks)});"]
        lines += [f"  input {clock};" for clock in clocks]
        connections = [f".{clock}({clock})" for clock in clocks]
        for name, (direction, width) in sorted(ports.items()):
            if direction == "output":
                lines.append(f"  wire {width} w_{name};")
                connections.append(f".{name}(w_{name})")
        lines.append(f"  {args.top} u_block ({', '.join(connections)});")
        receivers = {}
        for number, (port, (clock, _, _)) in enumerate(sorted(arrivals.items())):
            bit = re.sub(r'^([^\[]+)', r'w_\1', port)
            receivers[f"u_rx{number}"] = port
            lines.append(f"  {args.receiver} u_rx{number} (.CLK({clock}), .D({bit}), .QN());")
        lines.append("endmodule")
        top = os.path.join(args.out, "chip.v")
        open(top, "w").write("\n".join(lines) + "\n")

        periods = {}
        for clock in clocks:
            found = re.search(r'create_clock\s+-name\s+' + clock + r'\s+-period\s+([\d.]+)',
                              open(os.path.join(args.views, f"{args.top}.sdc")).read())
            if not found:
                raise ViewError(f"no create_clock for {clock} in the views' SDC")
            periods[clock] = found.group(1)
        script = [f"read_liberty {args.receiver_lib}", f"read_liberty -max {late}", f"read_liberty -min {early}",
                  f"read_verilog {top}", "link_design chip"]
        script += [f"create_clock -name {c} -period {periods[c]} [get_ports {c}]" for c in clocks]
        script += ["set_propagated_clock [all_clocks]", "set_load 5 [get_nets w_*]"]
        script.append("foreach receiver {" + " ".join(sorted(receivers)) + "} {")
        # Both edges at D, since the worst-slack path need not be the earliest or latest one.
        script.append("  foreach delay {min max} {")
        script.append("    set arrivals {}")
        script.append("    foreach edge {-rise_to -fall_to} {")
        script.append("      set paths [find_timing_paths $edge [get_pins $receiver/D] -path_delay $delay]")
        script.append("      if {[llength $paths] != 1} { continue }")
        script.append("      set points [get_property [lindex $paths 0] points]")
        script.append("      lappend arrivals [get_property [lindex $points end] arrival]")
        script.append("    }")
        script.append("    if {[llength $arrivals] != 2} { puts \"ARRIVAL $receiver $delay none\"; continue }")
        script.append("    set value [tcl::mathfunc::$delay {*}$arrivals]")
        script.append("    puts \"ARRIVAL $receiver $delay $value\"")
        script.append("  }")
        script.append("}")
        tcl = os.path.join(args.out, "chip.tcl")
        open(tcl, "w").write("\n".join(script) + "\n")
        result = subprocess.run(["sta", "-no_splash", "-exit", tcl], capture_output=True, text=True, timeout=600)
        open(os.path.join(args.out, "sta.log"), "w").write(result.stdout + result.stderr)
        if result.returncode != 0 or "Error" in result.stdout + result.stderr:
            raise ViewError(f"sta failed, see {args.out}/sta.log")
        measured = {}
        for line in result.stdout.splitlines():
            if line.startswith("ARRIVAL "):
                _, receiver, delay, value = line.split()
                if value == "none":
                    raise ViewError(f"{receivers[receiver]}: no {delay} path to its receiver")
                measured[(receivers[receiver], delay)] = float(value)
        if len(measured) != 2 * len(receivers):
            raise ViewError(f"{len(measured)} arrivals read for {len(receivers)} receivers")
    except (ViewError, subprocess.TimeoutExpired) as error:
        print(f"check_twin_views: FAIL {error}")
        return 1

    problems = []
    worst = {"early_before": 0.0, "early_after": 0.0, "late_before": 0.0, "late_after": 0.0}
    for port, (clock, earliest, latest) in sorted(arrivals.items()):
        low, high = measured[(port, "min")], measured[(port, "max")]
        if low > earliest + LATER_LIMIT or low < earliest - EARLIER_LIMIT:
            problems.append(f"{port}: earliest arrival at the receiver {low:.1f} ps, the block's {earliest:.1f} ps")
        if high < latest - LATER_LIMIT or high > latest + EARLIER_LIMIT:
            problems.append(f"{port}: latest arrival at the receiver {high:.1f} ps, the block's {latest:.1f} ps")
        worst["early_before"] = max(worst["early_before"], earliest - low)
        worst["early_after"] = max(worst["early_after"], low - earliest)
        worst["late_before"] = max(worst["late_before"], latest - high)
        worst["late_after"] = max(worst["late_after"], high - latest)
    for problem in problems[:20]:
        print(f"check_twin_views: FAIL {problem}")
    print(f"check_twin_views: {args.corner.upper()}, {len(arrivals)} outputs timed at a receiver against the "
          f"block's own arrivals: earliest from {worst['early_before']:.1f} ps before to "
          f"{worst['early_after']:.1f} ps after, latest from {worst['late_before']:.1f} ps before to "
          f"{worst['late_after']:.1f} ps after; {len(problems)} outside the limits")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
