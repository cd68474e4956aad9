#!/usr/bin/env python3
"""Each clock gate's early clock as the stages before the tree took it, against the routed tree.

usage: check_gate_latency.py GATE_LATENCY.tsv CLOCK_LATENCY.tsv [BOUND_PS]

The first table is the trial tree's (flow/gate_tree.tcl), the second the routed block's
(scripts/clock_latency.tcl); both at SS, as the gate's clock pin against the mean arrival of the free registers of
its clock.
"""

import collections
import csv
import statistics
import sys

trial_file, routed_file = sys.argv[1], sys.argv[2]
bound = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def read(path, columns):
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    if not rows or any(column not in rows[0] for column in columns):
        sys.exit(f"FAIL {path}: no rows with {', '.join(columns)}")
    return rows


trial = {row["gate"]: float(row["early_ps"]) for row in read(trial_file, ["gate", "clock", "early_ps"])}
routed = read(routed_file, ["clock", "corner", "pin", "kind", "latency_ps", "gate"])
free = collections.defaultdict(list)
gate_pins = {}
for row in routed:
    if row["corner"] != "SS":
        continue
    if row["kind"] == "register" and row["gate"] == "-":
        free[row["clock"]].append(float(row["latency_ps"]))
    elif row["kind"] == "gate":
        gate_pins[row["pin"].rsplit("/", 1)[0]] = (row["clock"], float(row["latency_ps"]))

differences = []
for gate, early in sorted(trial.items()):
    if gate not in gate_pins:
        fail(f"gate {gate} is not in the routed tree")
        continue
    clock, arrival = gate_pins[gate]
    real = statistics.mean(free[clock]) - arrival
    differences.append((real - early, gate, early, real))
for gate in sorted(set(gate_pins) - set(trial)):
    fail(f"gate {gate} of the routed tree had no early clock before it")

if differences:
    values = [item[0] for item in differences]
    print(f"{len(differences)} gates: routed less trial early clock min / mean / max {min(values):+.1f} / "
          f"{statistics.mean(values):+.1f} / {max(values):+.1f} ps, bound {bound:.1f} ps")
    for difference, gate, early, real in sorted(differences, key=lambda item: -abs(item[0]))[:10]:
        print(f"  {difference:+7.1f} ps  {gate}: trial {early:.1f}, routed {real:.1f}")
    for difference, gate, early, real in differences:
        if abs(difference) > bound:
            fail(f"gate {gate} sees the routed clock {real:.1f} ps early against the trial's {early:.1f}")
if failures:
    sys.exit(1)
print("pass every gate's early clock before the tree is within the bound of the routed tree's")
