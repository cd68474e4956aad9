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

# a gate's registers against the free registers of the same clock around them, at the fast corner where hold is
# repaired: the free registers within 20 um of the gated ones' centre, or the 10 nearest where fewer lie there
GATE_BOUND_PS = 5.0
GATE_CORNER = "FF"
print(f"clock gates at {GATE_CORNER}: gated register mean less nearby free register mean, bound {GATE_BOUND_PS:.1f} ps")
offsets = []
for (clock, corner), entries in sorted(by_clock.items()):
    if corner != GATE_CORNER:
        continue
    if any("gate" not in e or e["gate"] is None for e in entries):
        fail(f"{clock} at {corner}: the latency table has no gate column")
        continue
    free = [e for e in entries if e["kind"] == "register" and e["gate"] == "-"]
    gated = collections.defaultdict(list)
    for entry in entries:
        if entry["kind"] == "register" and entry["gate"] != "-":
            gated[entry["gate"]].append(entry)
    for gate, registers in sorted(gated.items()):
        x = statistics.mean(float(e["x_um"]) for e in registers)
        y = statistics.mean(float(e["y_um"]) for e in registers)
        by_distance = sorted(free, key=lambda e: abs(float(e["x_um"]) - x) + abs(float(e["y_um"]) - y))
        near = [e for e in by_distance if abs(float(e["x_um"]) - x) + abs(float(e["y_um"]) - y) <= 20.0]
        if len(near) < 10:
            near = by_distance[:10]
        if not near:
            fail(f"{clock} at {corner}: gate {gate} has no free register to compare with")
            continue
        offset = statistics.mean(float(e["latency_ps"]) for e in registers) - statistics.mean(
            float(e["latency_ps"]) for e in near)
        offsets.append((offset, clock, gate, len(registers), len(near)))
if offsets:
    values = [item[0] for item in offsets]
    print(f"  {len(offsets)} gates, offset min / mean / max {min(values):+.1f} / {statistics.mean(values):+.1f} / "
          f"{max(values):+.1f} ps")
    for offset, clock, gate, count, near in sorted(offsets, key=lambda item: -abs(item[0]))[:10]:
        print(f"  {offset:+7.1f} ps  {clock} {gate}: {count} registers, {near} free ones near")
    for offset, clock, gate, count, near in offsets:
        if abs(offset) > GATE_BOUND_PS:
            fail(f"{clock} at {GATE_CORNER}: gate {gate} has its registers {offset:+.1f} ps off the free ones near "
                 f"them, over {GATE_BOUND_PS:.1f}")
else:
    fail(f"no clock gate with registers at {GATE_CORNER}")

if failures:
    sys.exit(1)
print("pass every clock has a tree, with its port registers and macros near the mean arrival, and each gate's "
      "registers near the free ones around them")
