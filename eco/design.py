#!/usr/bin/env python3
"""The design description of the patched copy: every source and the bench's data under the copy's folder.

usage: design.py DESIGN.json COPY OUT.json
"""

import json
import sys

source, copy, out = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)
design["files"] = [f"{copy}/{path}" for path in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
bench["data"] = [f"{copy}/{path}" for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in bench["plusargs"]]
design["model"] = f"{copy}/{design['model']}"
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
