#!/usr/bin/env python3
"""Hold the routed clock trees to the clocking targets, from the latency table of scripts/clock_latency.tcl.

Usage: check_clocks.py LATENCY.tsv
"""

import collections
import csv
import statistics
import sys

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
if not rows:
    sys.exit("FAIL the latency table is empty")
by_clock = collections.defaultdict(list)
for row in rows:
    by_clock[(row["clock"], row["corner"])].append(row)

# port budgets count from the mean arrival at the registers, so the registers on port paths, and the macros that
# hang on the register tree, must stay near that mean: 30 ps or 5% of the period, whichever is tighter
print("clock     corner  registers  insertion min / mean / max (ps)  skew (ps)  port registers off mean (ps)")
for (clock, corner), entries in sorted(by_clock.items()):
    period = float(entries[0]["period_ps"])
    bound = min(30.0, 0.05 * period)
    registers = [float(e["latency_ps"]) for e in entries if e["kind"] == "register"]
    if not registers:
        fail(f"{clock} at {corner} reaches no register")
        continue
    mean = statistics.mean(registers)
    if max(registers) < 1.0:
        fail(f"{clock} at {corner} has no tree: every register is clocked at its source")
    ports = [(float(e["latency_ps"]) - mean, e["pin"]) for e in entries if e["kind"] == "register" and e["port"] == "1"]
    worst = max(ports, key=lambda item: abs(item[0])) if ports else (0.0, "")
    print(f"{clock:9} {corner:6} {len(registers):10}  {min(registers):8.1f} / {mean:6.1f} / {max(registers):6.1f}"
          f"  {max(registers) - min(registers):16.1f}  {worst[0]:+8.1f} at {worst[1]}")
    for offset, pin in ports:
        if abs(offset) > bound:
            fail(f"{clock} at {corner}: port register {pin} is {offset:+.1f} ps off the mean, over {bound:.1f}")
    for entry in entries:
        if entry["kind"] == "macro":
            offset = float(entry["latency_ps"]) - mean
            if abs(offset) > bound:
                fail(f"{clock} at {corner}: macro pin {entry['pin']} is {offset:+.1f} ps off the register mean, "
                     f"over {bound:.1f}")

if failures:
    sys.exit(1)
print("pass every clock has a tree, with its port registers and macros near the mean arrival")
