#!/usr/bin/env python3
"""Hold a routed layout to the SLVT share and the utilization targets.

Usage: check_cells.py ROUTED.def TECH.tcl
"""

import re
import sys
from pathlib import Path

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# sizes and classes of the kit's cells and macros
tech = Path(sys.argv[2]).read_text()
sizes, classes = {}, {}
for lef in re.findall(r"(/\S+\.lef)", tech):
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(lef).read_text(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            classes[name] = kind.group(1) if kind else ""

text = Path(sys.argv[1]).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
if not rows:
    sys.exit("FAIL the layout has no rows")
row_height = sizes["TAPCELL_ASAP7_75t_L"][1]
core_width = max(x + width for x, _, width in rows) - min(x for x, _, _ in rows)
core_height = max(y for _, y, _ in rows) + row_height - min(y for _, y, _ in rows)
core_area = core_width * core_height

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
masters = re.findall(r"^\s*- \S+ (\S+)", components, re.M)
unknown = sorted({master for master in masters if master not in sizes})
if unknown:
    fail(f"masters in no LEF of the set-up: {' '.join(unknown[:5])}")

# instances count without fill, decap and taps, which carry no logic; utilization takes cells, taps and macros
logic = [m for m in masters if m in classes and classes[m] not in ("CORE SPACER", "CORE WELLTAP", "BLOCK")]
used = sum(sizes[m][0] * sizes[m][1] for m in masters if m in classes and classes[m] != "CORE SPACER")

slvt = sum(1 for m in logic if m.endswith("_ASAP7_75t_SL"))
share = slvt / max(len(logic), 1)
print(f"instances {len(logic)}, SLVT {slvt} ({100 * share:.1f}%)")
if share > 0.35:
    fail(f"SLVT is {100 * share:.1f}% of {len(logic)} instances, over 35%")

# the core was sized for 52% of the synthesized cells and macros; repair, the clock tree and hold cells may take it
# to 70%, beyond which the rows no longer route
utilization = used / core_area
print(f"utilization {100 * utilization:.1f}% of the {core_area:.1f} um2 core (cells, taps and macros)")
if utilization > 0.70:
    fail(f"utilization {100 * utilization:.1f}% is over 70%")

if failures:
    sys.exit(1)
print("pass SLVT share and utilization")
