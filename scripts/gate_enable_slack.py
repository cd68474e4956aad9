#!/usr/bin/env python3
"""Each clock gate's enable slack before the tree, with its early clock, against the slack after the tree.

usage: gate_enable_slack.py TABLE.tsv
"""

import csv
import statistics
import sys

try:
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
except OSError as error:
    sys.exit(f"FAIL {sys.argv[1]}: {error.strerror}")
if not rows:
    sys.exit(f"FAIL {sys.argv[1]}: no gates")
gates = [(float(row["after_ps"]) - float(row["before_ps"]), row["gate"], float(row["before_ps"]), float(row["after_ps"]))
         for row in rows]
changes = [gate[0] for gate in gates]
print(f"{len(gates)} gates: enable slack after the tree less before, min / mean / max {min(changes):+.1f} / "
      f"{statistics.mean(changes):+.1f} / {max(changes):+.1f} ps, standard deviation {statistics.pstdev(changes):.1f} ps")
for window in (10, 25):
    print(f"  within {window} ps: {sum(abs(change) <= window for change in changes)} of {len(gates)}")
print("the ten largest changes:")
for change, gate, before, after in sorted(gates, key=lambda gate: -abs(gate[0]))[:10]:
    print(f"  {change:+7.1f} ps  {gate}: before {before:.1f}, after {after:.1f}")
print("the ten worst enables after the tree:")
for change, gate, before, after in sorted(gates, key=lambda gate: gate[3])[:10]:
    print(f"  {change:+7.1f} ps  {gate}: before {before:.1f}, after {after:.1f}")
