"""Writes the design file of release 1.1 from release 1.0's design.json.

Release 1.1 is release 1.0 with eco/tap_zero/rtl.patch applied to a copy of rtl/. Its design
file names the patched copy's sources and builds the bench with TAP_ZERO defined, which turns
on the bench's release 1.1 checks. Everything else is release 1.0's.

    python3 eco/tap_zero/design.py design.json RTL_COPY_FOLDER OUTPUT
"""
import json
import sys

source, rtl_copy, output = sys.argv[1:]
design = json.load(open(source))
files = []
for path in design["files"]:
    if not path.startswith("rtl/"):
        sys.exit(f"design.py: {path} is not under rtl/")
    files.append(rtl_copy.rstrip("/") + "/" + path[len("rtl/"):])
design["files"] = files
design["bench"]["defines"] = ["TAP_ZERO"]
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
