"""Writes the design file of release 1.3 from release 1.1's.

Release 1.3 is release 1.2's RTL (release 1.1's patched copy) with eco/release_1_3/rtl.patch
applied to a copy of it and of the bench. Its design file names the copy's sources and bench;
the bench's checks of the mends run in its decoder and lms runs. Everything else is release
1.1's, TAP_ZERO included.

    python3 eco/release_1_3/design.py RELEASE_1_1_DESIGN COPY_FOLDER OUTPUT
"""
import json
import os
import sys

source, copy, output = sys.argv[1:]
design = json.load(open(source))
copy = copy.rstrip("/")
design["files"] = [copy + "/rtl/" + os.path.basename(path) for path in design["files"]]
bench = design["bench"]
if bench["files"] != ["tb/merseburg_eqt_tb.sv"]:
    sys.exit(f"design.py: unexpected bench files {bench['files']}")
bench["files"] = [copy + "/tb/merseburg_eqt_tb.sv"]
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
