"""Runs the detailed router's rule check on the spliced DEF around the routed nets' pins.

    openroad -python -exit eco/tap_zero/check_routes.py SPLICED.def NETS.txt RELEASED.txt REPORTS THREADS

The scratch route sees held nets as special wires, and the router does not hold a new wire to
the corner spacing rules of M2 to M4 against them (run Z1). Here every net is an ordinary net
again. A held signal net that shares a violation with a routed net is added to RELEASED.txt, and
the route must be repeated with it. The last line says which.
"""
import os
import re
import sys

from openroad import Design, Tech

spliced_def, nets_file, released_file, reports, threads = sys.argv[1:6]

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(spliced_def)
block = design.getBlock()


def plain(name):
    return name.replace("\\", "")


nets = {plain(net.getName()): net for net in block.getNets()}
routed = {plain(name) for name in open(nets_file).read().split()}
routed |= {plain(name) for name in open(released_file).read().split()}

# WINDOW
# The routed nets' pins with five microns around them, which holds their wires
margin = 5 * block.getDbUnitsPerMicron()
boxes = [iterm.getBBox() for name in routed for iterm in nets[name].getITerms()]
x1 = min(box.xMin() for box in boxes) - margin
y1 = min(box.yMin() for box in boxes) - margin
x2 = max(box.xMax() for box in boxes) + margin
y2 = max(box.yMax() for box in boxes) + margin

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"drt::check_drc -output_file {reports}/eco_route_check.rpt -box {{{x1} {y1} {x2} {y2}}}")

# VIOLATIONS
# Only violations that involve a routed net count. Those of a routed net alone, or of two routed
# nets, are listed; a held partner is released.
text = open(f"{reports}/eco_route_check.rpt").read()
released = set()
listed = []
for kind, sources, box in re.findall(r"violation type: (.*?)\n\s*srcs:(.*?)\n\s*bbox = (.*?)\n", text):
    names = {plain(name) for name in re.findall(r"net:(\S+)", sources)}
    if not names & routed:
        continue
    partners = {name for name in names - routed if name in nets and nets[name].getSigType() in ("SIGNAL", "CLOCK")
                and not nets[name].isSpecial()}
    if partners:
        released |= partners
    else:
        listed.append(f"{kind}: {' '.join(sorted(names))} at {box}")
for line in listed:
    print(f"check_routes: not released, {line}")
if released:
    with open(released_file, "a") as listing:
        for name in sorted(released):
            listing.write(nets[name].getName() + "\n")
    print(f"check_routes: {len(released)} held nets released ({', '.join(sorted(released))}), run again")
else:
    print(f"check_routes: no violation between a routed net and a held one, {len(listed)} listed")
