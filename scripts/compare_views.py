"""Compares the hand-off views of two releases: what changed for chip integration.

    python3 scripts/compare_views.py OLD_VIEWS NEW_VIEWS --top merseburg_eqt \
        --expect-changed tap_data [--allow-changed GROUP ...] [--tolerance-ps 1.0]
        [--load-ff 5] [--report FILE]

Reads from each views folder (flow/views.mk):
- the Liberty models at SS, TT and FF: every output and input pin, its direction and
  capacitance, and every timing arc (related pin, timing type, sense) with its tables;
- the LEF abstract: the macro's size, every pin with its direction, use and shapes, and the
  obstructions;
- the netlist's port list of the top module;
- the earliest and latest arrival at every clocked output at SS, TT and FF
  (flow/output_arrivals.tcl), which shows how much earlier than the Liberty model's one
  clock-to-output each output can change.

The views agree when both have the same pins, shapes, ports and arcs, and every table value
of a port outside the --expect-changed and --allow-changed groups is within the tolerance.
The groups named by --expect-changed must change by more than the tolerance somewhere, so
that a comparison of a release with itself fails; --allow-changed groups may change, and are
reported. For output arcs the change is also given at the table index nearest the load that
the constraints set (--load-ff). Anything that can't be read (a missing file, a pin with no
direction, an unterminated group) fails the comparison.

Exit status 0: the views agree as expected. 1: they don't, or something could not be read.
"""
import argparse
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")


class ViewError(Exception):
    pass


# LIBERTY
class AllGroups:
    def __contains__(self, group):
        return True

    def __and__(self, other):
        return set()


def liberty_groups(text, path):
    """Yields (depth, header, body_start, body_end) for every group, by brace matching."""
    stack = []
    for match in re.finditer(r'([A-Za-z_][\w]*\s*\([^)]*\)\s*)\{|\}', text):
        if match.group(0) == "}":
            if not stack:
                raise ViewError(f"{path}: unmatched closing brace at offset {match.start()}")
            header, start = stack.pop()
            yield len(stack), header, start, match.start()
        else:
            stack.append((match.group(1).strip(), match.end()))
    if stack:
        raise ViewError(f"{path}: {len(stack)} groups not closed, the first {stack[0][0]!r}")


def attribute(body, name):
    match = re.search(r'^\s*' + name + r'\s*:\s*"?([^";]*)"?\s*;', body, re.M)
    return match.group(1).strip() if match else None


NUMBER = r'-?\d+(?:\.\d+)?(?:[eE]-?\d+)?'


def tables(body):
    """Each table of a timing group: its name, its first index (empty for a scalar) and values."""
    found = {}
    for match in re.finditer(r'(\w+)\s*\(\s*\w*\s*\)\s*\{([^{}]*)\}', body):
        values = re.search(r'values\s*\(([^)]*)\)', match.group(2))
        if values is None:
            continue
        index = re.search(r'index_1\s*\(([^)]*)\)', match.group(2))
        found[match.group(1)] = ([float(v) for v in re.findall(NUMBER, index.group(1))] if index else [],
                                 [float(v) for v in re.findall(NUMBER, values.group(1))])
    return found


def read_liberty(path, top):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    text = open(path).read()
    groups = list(liberty_groups(text, path))
    cells = [g for g in groups if g[1].replace(" ", "") in (f"cell({top})", f'cell("{top}")')]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cell groups named {top}, expected one")
    _, _, cell_start, cell_end = cells[0]
    pins = {}
    for depth, header, start, end in groups:
        if not header.startswith("pin") or not (cell_start <= start and end <= cell_end):
            continue
        name = re.match(r'pin\s*\(\s*"?([^")]*)"?\s*\)', header).group(1)
        if name in pins:
            raise ViewError(f"{path}: pin {name} twice")
        body = text[start:end]
        direction = attribute(body, "direction")
        if direction is None:
            raise ViewError(f"{path}: pin {name} has no direction")
        capacitance = attribute(body, "capacitance")
        arcs = {}
        for tdepth, theader, tstart, tend in groups:
            if not theader.startswith("timing") or not (start <= tstart and tend <= end):
                continue
            tbody = text[tstart:tend]
            key = (attribute(tbody, "related_pin"), attribute(tbody, "timing_type"),
                   attribute(tbody, "timing_sense"), attribute(tbody, "when"))
            if key[1] is None or (key[0] is None and not key[1].endswith("clock_tree_path")):
                raise ViewError(f"{path}: pin {name} has a timing group without related pin or type")
            if key in arcs:
                raise ViewError(f"{path}: pin {name} has arc {key} twice")
            arcs[key] = tables(tbody)
            if not arcs[key]:
                raise ViewError(f"{path}: pin {name} arc {key} has no tables")
        pins[name] = {"direction": direction,
                      "capacitance": float(capacitance) if capacitance is not None else None,
                      "arcs": arcs}
    if not pins:
        raise ViewError(f"{path}: no pins in cell {top}")
    return pins


# LEF
def read_lef(path, top):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    lines = [line.strip() for line in open(path)]
    try:
        first = lines.index(f"MACRO {top}")
        last = lines.index(f"END {top}", first)
    except ValueError:
        raise ViewError(f"{path}: no MACRO {top} ... END {top}")
    macro = {"SIZE": None, "pins": {}, "OBS": []}
    pin = None
    layer = None
    section = None
    for line in lines[first + 1:last]:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["SIZE"] = line
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"attributes": [], "shapes": []}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs":
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            shape = (layer, " ".join(words))
            if section == "pin":
                macro["pins"][pin]["shapes"].append(shape)
            elif section == "obs":
                macro["OBS"].append(shape)
            else:
                raise ViewError(f"{path}: shape outside a pin or OBS: {line}")
        elif section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
            macro["pins"][pin]["attributes"].append(line)
    if macro["SIZE"] is None or not macro["pins"]:
        raise ViewError(f"{path}: MACRO {top} has no SIZE or no pins")
    for entry in macro["pins"].values():
        entry["shapes"].sort()
    macro["OBS"].sort()
    return macro


# NETLIST
def read_ports(path, top):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    text = open(path).read()
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if match is None:
        raise ViewError(f"{path}: no module {top}")
    ports = {}
    for declaration in re.finditer(r'^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);', match.group(2), re.M):
        for name in declaration.group(3).split(","):
            ports[name.strip()] = (declaration.group(1), declaration.group(2) or "")
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    return ports


# OUTPUT ARRIVALS
def read_arrivals(path):
    """flow/output_arrivals.tcl's report: port -> (clock, earliest, latest) in ps."""
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    arrivals = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("# outputs without a clocked path"):
            ended = True
            continue
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            raise ViewError(f"{path}:{number}: unparsed line: {line.strip()}")
        arrivals[words[0]] = (words[1], float(words[2]), float(words[3]))
    if not ended or not arrivals:
        raise ViewError(f"{path}: incomplete report")
    return arrivals


def model_delay(pin_entry, load):
    """The latest clock-to-output of a Liberty pin at LOAD fF, interpolated in its tables."""
    worst = None
    for key, found in pin_entry["arcs"].items():
        if key[1] not in ("rising_edge", "falling_edge"):
            continue
        for name in ("cell_rise", "cell_fall"):
            if name not in found:
                continue
            index, values = found[name]
            if len(index) != len(values) or len(index) < 2:
                continue
            k = max(1, min(len(index) - 1, next((i for i, x in enumerate(index) if x >= load), len(index) - 1)))
            x0, x1, y0, y1 = index[k - 1], index[k], values[k - 1], values[k]
            value = y0 + (y1 - y0) * (load - x0) / (x1 - x0)
            worst = value if worst is None else max(worst, value)
    return worst


def group_of(pin):
    return re.sub(r'\[\d+\]$', '', pin)


def compare(old_dir, new_dir, top, expected, allowed, tolerance, load):
    # A release placed and routed again may move every arc, which is then listed, not failed.
    if "*" in allowed:
        allowed = AllGroups()
    lines = []
    problems = []

    old_ports = read_ports(os.path.join(old_dir, f"{top}.v"), top)
    new_ports = read_ports(os.path.join(new_dir, f"{top}.v"), top)
    if old_ports != new_ports:
        problems.append(f"netlist ports differ: only old {sorted(set(old_ports) - set(new_ports))}, "
                        f"only new {sorted(set(new_ports) - set(old_ports))}, "
                        f"changed {sorted(p for p in old_ports if p in new_ports and old_ports[p] != new_ports[p])}")
    else:
        lines.append(f"netlist: {len(old_ports)} port declarations, identical")

    old_lef = read_lef(os.path.join(old_dir, f"{top}.lef"), top)
    new_lef = read_lef(os.path.join(new_dir, f"{top}.lef"), top)
    lef_same = True
    if old_lef["SIZE"] != new_lef["SIZE"]:
        problems.append(f"LEF size differs: {old_lef['SIZE']} against {new_lef['SIZE']}")
        lef_same = False
    if set(old_lef["pins"]) != set(new_lef["pins"]):
        problems.append(f"LEF pins differ: only old {sorted(set(old_lef['pins']) - set(new_lef['pins']))}, "
                        f"only new {sorted(set(new_lef['pins']) - set(old_lef['pins']))}")
        lef_same = False
    changed_pins = sorted(p for p in old_lef["pins"] if p in new_lef["pins"] and old_lef["pins"][p] != new_lef["pins"][p])
    if changed_pins:
        problems.append(f"LEF pin shapes or attributes differ on {len(changed_pins)} pins, first {changed_pins[:5]}")
        lef_same = False
    if old_lef["OBS"] != new_lef["OBS"]:
        problems.append(f"LEF obstructions differ: {len(old_lef['OBS'])} shapes against {len(new_lef['OBS'])}")
        lef_same = False
    if lef_same:
        shapes = sum(len(p["shapes"]) for p in old_lef["pins"].values())
        lines.append(f"LEF: {old_lef['SIZE']}, {len(old_lef['pins'])} pins with {shapes} shapes, "
                     f"{len(old_lef['OBS'])} obstruction shapes, identical")

    seen_expected = {group: 0.0 for group in expected}
    for corner in CORNERS:
        old_lib = read_liberty(os.path.join(old_dir, f"{top}_{corner}.lib"), top)
        new_lib = read_liberty(os.path.join(new_dir, f"{top}_{corner}.lib"), top)
        if set(old_lib) != set(new_lib):
            problems.append(f"{corner}: Liberty pins differ: only old {sorted(set(old_lib) - set(new_lib))[:5]}, "
                            f"only new {sorted(set(new_lib) - set(old_lib))[:5]}")
        groups = {}
        arcs_compared = 0
        for pin in sorted(set(old_lib) & set(new_lib)):
            old, new = old_lib[pin], new_lib[pin]
            group = group_of(pin)
            entry = groups.setdefault(group, {"pins": 0, "worst": 0.0, "where": "", "cap": 0.0,
                                              "at_load": 0.0, "load_where": ""})
            entry["pins"] += 1
            if old["direction"] != new["direction"]:
                problems.append(f"{corner}: {pin} direction {old['direction']} against {new['direction']}")
            if (old["capacitance"] is None) != (new["capacitance"] is None):
                problems.append(f"{corner}: {pin} capacitance given in one view only")
            elif old["capacitance"] is not None:
                entry["cap"] = max(entry["cap"], abs(new["capacitance"] - old["capacitance"]))
            if set(old["arcs"]) != set(new["arcs"]):
                problems.append(f"{corner}: {pin} arcs differ: only old {sorted(set(old['arcs']) - set(new['arcs']), key=str)}, "
                                f"only new {sorted(set(new['arcs']) - set(old['arcs']), key=str)}")
                continue
            for key in old["arcs"]:
                old_tables, new_tables = old["arcs"][key], new["arcs"][key]
                if set(old_tables) != set(new_tables):
                    problems.append(f"{corner}: {pin} arc {key} has other tables")
                    continue
                for name in old_tables:
                    (index, a), (new_index, b) = old_tables[name], new_tables[name]
                    if len(a) != len(b) or index != new_index:
                        problems.append(f"{corner}: {pin} {name} has other indices or {len(a)} values against {len(b)}")
                        continue
                    arcs_compared += 1
                    for x, y in zip(a, b):
                        if abs(y - x) > abs(entry["worst"]):
                            entry["worst"] = y - x
                            entry["where"] = f"{pin} {name} from {key[0]} ({key[1]}): {x:.2f} to {y:.2f} ps"
                    # the change at the output load that the constraints set
                    if name.startswith("cell_") and len(index) == len(a) > 1:
                        i = min(range(len(index)), key=lambda k: abs(index[k] - load))
                        if abs(b[i] - a[i]) > abs(entry["at_load"]):
                            entry["at_load"] = b[i] - a[i]
                            entry["load_where"] = f"{pin} {name} at {index[i]:g} fF: {a[i]:.2f} to {b[i]:.2f} ps"
        lines.append(f"Liberty {corner.upper()}: {len(old_lib)} pins, {arcs_compared} tables compared")
        for group in sorted(groups):
            entry = groups[group]
            changed = abs(entry["worst"]) > tolerance
            if group in expected:
                seen_expected[group] = max(seen_expected[group], abs(entry["worst"]))
            elif changed and group not in allowed:
                problems.append(f"{corner}: {group} changed by {entry['worst']:+.2f} ps, over the tolerance "
                                f"of {tolerance} ps: {entry['where']}")
            if changed or group in expected or group in allowed or entry["cap"] > 0:
                lines.append(f"  {group} ({entry['pins']} pins): largest table change {entry['worst']:+.2f} ps"
                             + (f", {entry['where']}" if entry["where"] else "")
                             + (f"; near the {load:g} fF load {entry['at_load']:+.2f} ps, {entry['load_where']}"
                                if entry["load_where"] else "")
                             + (f"; capacitance changed by up to {entry['cap']:.4f} fF" if entry["cap"] > 0 else ""))
        unchanged = [g for g in groups if g not in expected and g not in allowed and abs(groups[g]["worst"]) <= tolerance]
        worst_other = max((abs(groups[g]["worst"]) for g in unchanged), default=0.0)
        lines.append(f"  {len(unchanged)} other port groups within {tolerance} ps (largest change {worst_other:.2f} ps)")

        # Earliest and latest arrivals at the outputs, and how much earlier than the Liberty
        # model's one clock-to-output each group can change.
        old_arrivals = read_arrivals(os.path.join(old_dir, f"{top}_{corner}_outputs.txt"))
        new_arrivals = read_arrivals(os.path.join(new_dir, f"{top}_{corner}_outputs.txt"))
        if set(old_arrivals) != set(new_arrivals):
            problems.append(f"{corner}: clocked outputs differ: only old {sorted(set(old_arrivals) - set(new_arrivals))[:5]}, "
                            f"only new {sorted(set(new_arrivals) - set(old_arrivals))[:5]}")
        summary = {}
        for port in sorted(set(old_arrivals) & set(new_arrivals)):
            if port not in new_lib:
                problems.append(f"{corner}: output {port} has an arrival but no Liberty pin")
                continue
            o, n = old_arrivals[port], new_arrivals[port]
            entry = summary.setdefault(group_of(port), {"pins": 0, "early": [0.0, 0.0], "late": [0.0, 0.0],
                                                      "early_min": [None, None], "optimism": [None, None]})
            entry["pins"] += 1
            for i, (arrival, lib) in enumerate(((o, old_lib), (n, new_lib))):
                early = arrival[1]
                entry["early_min"][i] = early if entry["early_min"][i] is None else min(entry["early_min"][i], early)
                modelled = model_delay(lib[port], load)
                if modelled is None:
                    problems.append(f"{corner}: output {port} has no clock-to-output table in the Liberty model")
                    continue
                gap = modelled - early
                entry["optimism"][i] = gap if entry["optimism"][i] is None else max(entry["optimism"][i], gap)
            for side, k in (("early", 1), ("late", 2)):
                change = n[k] - o[k]
                if abs(change) > abs(entry[side][1]):
                    entry[side] = [o[k], change]
        lines.append(f"  outputs at {corner.upper()}: earliest arrival, and how far it lies before the Liberty "
                     f"model's clock-to-output at {load:g} fF (release old / new)")
        for group in sorted(summary):
            entry = summary[group]
            moved = max(abs(entry["early"][1]), abs(entry["late"][1]))
            if moved > tolerance and group not in expected and group not in allowed:
                problems.append(f"{corner}: arrivals at {group} moved by up to {moved:.1f} ps")
            lines.append(f"    {group} ({entry['pins']}): earliest {entry['early_min'][0]:.1f} / {entry['early_min'][1]:.1f} ps, "
                         f"model minus earliest up to {entry['optimism'][0]:.1f} / {entry['optimism'][1]:.1f} ps; "
                         f"largest move earliest {entry['early'][1]:+.1f}, latest {entry['late'][1]:+.1f} ps")
    for group, worst in seen_expected.items():
        if worst <= tolerance:
            problems.append(f"{group} was expected to change and changed by {worst:.2f} ps at most")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect-changed", nargs="*", default=[])
    parser.add_argument("--allow-changed", nargs="*", default=[])
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--load-ff", type=float, default=5.0)
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        overlap = set(args.expect_changed) & set(args.allow_changed)
        if overlap:
            raise ViewError(f"groups both expected and allowed to change: {sorted(overlap)}")
        lines, problems = compare(args.old, args.new, args.top, args.expect_changed, args.allow_changed,
                                  args.tolerance_ps, args.load_ff)
    except ViewError as error:
        lines, problems = [], [f"cannot read the views: {error}"]
    out = [f"views {args.old} against {args.new}"] + lines
    out += [f"FAIL {p}" for p in problems]
    out.append("VIEWS AGREE as expected" if not problems else f"VIEWS DIFFER: {len(problems)} problems")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
