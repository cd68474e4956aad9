#!/usr/bin/env python3
"""Split sign-off's standard-cell power by kind and by top-level unit.

usage: power_split.py SIGNOFF_OUT [TABLE.tsv]

Reads SIGNOFF_OUT/report.json, the per-instance table SIGNOFF_OUT/power/instances.tsv that sign-off's power
check writes and the netlist SIGNOFF_OUT/layout/final.v, and prints the split. Synthesis flattens the gates'
names, so a gate counts to the unit of the first registers that its output reaches. The register clock-pin share is an estimate: a clocked flop whose output
never toggles on the workload spends its internal power on its clock pin alone, so the median of those flops'
internal power, per cell, stands for the clock-pin power of every clocked flop of that cell.
"""

import collections
import csv
import json
import re
import statistics
import sys

# the flow's own names for clock tree cells: the tree builder's buffers and the macros' clock buffers
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|macro_clock)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(TAP|FILL|DECAP)")

# a flop whose internal power stays below this is taken as gated off for most of the run
CLOCKED_W = 0.5e-6
# and one whose output switching stays below this as holding its value
QUIET_W = 1e-9


def fail(message):
    sys.exit("power_split: " + message)


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TOP = "top level (ports and clock tree)"


def register_unit(instance):
    match = re.match(r"^(u_[A-Za-z0-9_]+(\[\d+\])?)[./]", instance)
    return match.group(1) if match else TOP


def gate_units(netlist, cells):
    """The unit of each gate: that of the nearest registers in its fan-out, by breadth-first search."""
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    statement = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    text = re.sub(r"//.*", "", open(netlist).read())
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append(name)
    if not drives:
        fail("no instance read from " + netlist)
    units = {}
    for name, cell in cells.items():
        if REGISTER.match(cell) or MACRO.match(cell):
            units[name] = register_unit(name)
    found = {}
    for name, cell in cells.items():
        if name in units:
            continue
        seen = {name}
        frontier = [name]
        hit = collections.Counter()
        while frontier and not hit:
            following = []
            for gate in frontier:
                for net in drives.get(gate, ()):
                    for load in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in units:
                            hit[units[load]] += 1
                        elif load in found:
                            hit[found[load]] += 1
                        else:
                            following.append(load)
            frontier = following
        found[name] = hit.most_common(1)[0][0] if hit else TOP
    units.update(found)
    return units


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: power_split.py SIGNOFF_OUT [TABLE.tsv]")
    out = sys.argv[1]
    try:
        figures = json.load(open(out + "/report.json"))["figures"]
        rows = list(csv.DictReader(open(out + "/power/instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        fail("cannot read sign-off's power figures: %s" % error)
    cells = {row["instance"]: row["cell"] for row in rows if not PHYSICAL.match(row["cell"])}
    try:
        unit_of = gate_units(out + "/layout/final.v", cells).get
    except OSError as error:
        fail("cannot read the netlist: %s" % error)
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail("report.json has no figure " + key)
    if not rows or set(rows[0]) < {"instance", "cell", "internal_w", "switching_w", "leakage_w"}:
        fail("instances.tsv has no power columns")

    # clock-pin power of a clocked flop, per cell
    quiet = collections.defaultdict(list)
    for row in rows:
        if REGISTER.match(row["cell"]):
            internal = float(row["internal_w"])
            if internal > CLOCKED_W and float(row["switching_w"]) < QUIET_W:
                quiet[row["cell"]].append(internal)
    clock_pin = {cell: statistics.median(values) for cell, values in quiet.items()}
    fallback = statistics.median([value for values in quiet.values() for value in values]) if quiet else None

    kinds = collections.OrderedDict((name, 0.0) for name in (
        "clock buffers", "clock gates", "register clock pins (estimate)", "register internal, data",
        "register output switching", "combinational logic", "leakage"))
    units = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    macro_w = 0.0
    for row in rows:
        cell, name = row["cell"], row["instance"]
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        if MACRO.match(cell):
            macro_w += internal + switching + leakage
            continue
        if PHYSICAL.match(cell):
            if internal + switching + leakage > 0:
                fail("physical cell %s draws power" % name)
            continue
        unit = units[unit_of(name, TOP)]
        kinds["leakage"] += leakage
        unit["leakage"] += leakage
        if CLOCK_BUFFER.match(name) and not REGISTER.match(cell):
            kind = "clock buffers"
            kinds[kind] += internal + switching
            unit["clock"] += internal + switching
        elif CLOCK_GATE.match(cell):
            kind = "clock gates"
            kinds[kind] += internal + switching
            unit["clock"] += internal + switching
        elif REGISTER.match(cell):
            kind = "registers"
            pin = clock_pin.get(cell, fallback)
            if pin is None:
                fail("no clocked flop holds its value, so the clock-pin power cannot be estimated")
            pin = min(internal, pin) if internal > CLOCKED_W else internal
            kinds["register clock pins (estimate)"] += pin
            kinds["register internal, data"] += internal - pin
            kinds["register output switching"] += switching
            unit["register clock pins"] += pin
            unit["register other"] += internal - pin + switching
            counts[unit_of(name, TOP), "clocked" if internal > CLOCKED_W else "gated"] += 1
        else:
            kind = "combinational"
            kinds["combinational logic"] += internal + switching
            unit["combinational"] += internal + switching
        counts[kind] += 1

    cell_mw = sum(kinds.values()) * 1e3
    reported_cell_mw = figures["power_mw"] - figures["macro_power_mw"]
    print("power_mw %.2f, macro_power_mw %.2f, cells %.2f mW (sign-off); table: cells %.2f mW, macros %.2f mW"
          % (figures["power_mw"], figures["macro_power_mw"], reported_cell_mw, cell_mw, macro_w * 1e3))
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw"):
        if key in figures:
            print("sign-off %s %.3f" % (key, figures[key]))
    print()
    print("kind\tmW\tshare")
    for kind, watts in kinds.items():
        print("%s\t%.3f\t%.1f%%" % (kind, watts * 1e3, 100 * watts * 1e3 / cell_mw))
    print("cells\t%.3f\t100.0%%" % cell_mw)
    print()
    print("clock-pin power a clocked flop (uW): " + ", ".join(
        "%s %.2f (%d)" % (cell, value * 1e6, len(quiet[cell])) for cell, value in sorted(clock_pin.items())))
    print("instances: " + ", ".join("%s %d" % (kind, counts[kind]) for kind in
                                    ("clock buffers", "clock gates", "registers", "combinational")))
    print()
    columns = ("register clock pins", "register other", "combinational", "clock", "leakage")
    print("unit\tflops clocked\tflops gated\t" + "\t".join(columns) + "\ttotal mW")
    table = []
    for name, unit in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        line = [name, counts[name, "clocked"], counts[name, "gated"]] + ["%.3f" % (unit[c] * 1e3) for c in columns]
        line.append("%.3f" % (sum(unit.values()) * 1e3))
        table.append(line)
        print("\t".join(str(field) for field in line))
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write("unit\tflops_clocked\tflops_gated\t" + "\t".join(c.replace(" ", "_") for c in columns)
                         + "\ttotal_mw\n")
            for line in table:
                handle.write("\t".join(str(field) for field in line) + "\n")
    if abs(cell_mw - reported_cell_mw) > 0.05 * reported_cell_mw:
        fail("the table's cells (%.2f mW) differ from sign-off's figure (%.2f mW) by over 5%%"
             % (cell_mw, reported_cell_mw))


if __name__ == "__main__":
    main()
