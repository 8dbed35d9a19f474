"""Copies the routes of the changed nets from the scratch DEF into the ECO's DEF.

    python3 eco/tap_zero/splice.py PLACED.def ROUTED.def NETS.txt RELEASED.txt SPLICED.def

NETS.txt lists the changed nets, which PLACED.def has without wires, and RELEASED.txt the held
nets that the scratch route had to route again. Every other net keeps the wires that PLACED.def
has, which are release 1.0's. Vias that the scratch route generated are added to the VIAS
section.
"""
import re
import sys

placed_path, routed_path, nets_path, released_path, spliced_path = sys.argv[1:6]
changed = {name.replace("\\", "") for name in open(nets_path).read().split()}
released = {name.replace("\\", "") for name in open(released_path).read().split()}
routed_names = changed | released


def fail(message):
    sys.exit(f"splice: FAIL {message}")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        return None, []
    entries = re.findall(r"^ *- .*?;\n", match.group(2), re.M | re.S)
    if len(entries) != int(match.group(1)):
        fail(f"{name} declares {match.group(1)} entries and holds {len(entries)}")
    return match, entries


def entry_name(entry):
    return entry.split()[1]


def unescape(name):
    return name.replace("\\", "")


def connections(entry):
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|USE)", entry)[0]
    return sorted(re.findall(r"\( *(\S+) +(\S+) *\)", head))


placed = open(placed_path).read()
routed = open(routed_path).read()

# NETS
# The scratch DEF lists the held nets too, without wires, since they became special nets there.
_, routed_nets = section(routed, "NETS")
routes = {}
for entry in routed_nets:
    name = unescape(entry_name(entry))
    if name in routed_names:
        if "+ ROUTED" not in entry:
            fail(f"{name} has no route in {routed_path}")
        routes[name] = entry
if set(routes) != routed_names:
    fail(f"the scratch DEF holds {len(routes)} of the {len(routed_names)} nets it routed")
nets_match, placed_nets = section(placed, "NETS")
spliced = []
replaced = 0
for entry in placed_nets:
    name = unescape(entry_name(entry))
    if name in routed_names:
        if name in changed and "+ ROUTED" in entry:
            fail(f"{name} is already routed in {placed_path}")
        if connections(entry) != connections(routes[name]):
            fail(f"{name} has other pins in the scratch DEF")
        entry = routes[name]
        replaced += 1
    spliced.append(entry)
if replaced != len(routed_names):
    fail(f"{replaced} of {len(routed_names)} routed nets found in {placed_path}")
text = (placed[:nets_match.start(2)] + "".join(spliced) + placed[nets_match.end(2):])

# VIAS
vias_match, placed_vias = section(text, "VIAS")
_, routed_vias = section(routed, "VIAS")
known = {entry_name(entry): entry for entry in placed_vias}
added = [entry for entry in routed_vias if entry_name(entry) not in known]
for entry in routed_vias:
    if entry_name(entry) in known and known[entry_name(entry)].split() != entry.split():
        fail(f"via {entry_name(entry)} differs between the two DEFs")
if added:
    if vias_match is None:
        fail("the ECO's DEF has no VIAS section to add to")
    text = (text[:vias_match.start()] + f"VIAS {len(placed_vias) + len(added)} ;\n"
            + "".join(placed_vias + added) + "END VIAS\n" + text[vias_match.end():])

open(spliced_path, "w").write(text)
print(f"splice: routes of {len(changed)} changed and {len(released)} released nets copied, "
      f"{len(added)} vias added")
