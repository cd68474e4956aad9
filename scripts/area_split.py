#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

EXCLUDED = (("fill and decap", re.compile(r"^CORE SPACER")), ("taps and end caps", re.compile(r"^(CORE WELLTAP|ENDCAP)")),
            ("macros", re.compile(r"^BLOCK")))
TIE = re.compile(r"^CORE TIE(HIGH|LOW)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")

# the scan stage makes every flop its scan twin of the same drive and Vt
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$")
SCAN_TWIN = "SDFHx{}_ASAP7_75t_{}"

# the names that the layout stages give the cells they add, and the masters that each may have
LAYOUT_NAMES = (
    (re.compile(r"^hold\d+$"), "hold buffers", BUFFER),
    (re.compile(r"^(rebuffer|load_slew)\d+$"), "repair buffers", BUFFER),
    (re.compile(r"^remap\d+$"), "rebuilt logic", None),
    (re.compile(r"^(clkbuf_|macro_clock)"), "clock tree", BUFFER),
    (re.compile(r"^(input|output)\d+$"), "port buffers", BUFFER),
    (re.compile(r"^eco\d+_"), "eco", None),
)
SPARE = re.compile(r"^spare_")
TOP = "top level"

SECTIONS = (
    ("synthesized logic, at the masters synthesis chose", None),
    ("scan", (("scan twins of synthesized flops", True),)),
    ("setup repair", (("buffers and inverters", False), ("rebuilt logic", False),
                      ("resized synthesized cells", True), ("synthesized cells removed", False))),
    ("hold repair", (("hold buffers", False),)),
    ("clock", (("clock tree buffers", False), ("clock gates, at the masters synthesis chose", False),
               ("clock gates resized", True))),
    ("ports, ties and spares", (("port buffers", False), ("tie cells", False), ("spare cells", False))),
    ("eco change", (("eco cells", False),)),
    ("other", (("other", False),)),
)


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def tech_lefs(path):
    text = read_text(path, "technology set-up")
    lefs = []
    for variable in ("tech_cell_lefs", "tech_macro_lefs"):
        match = re.search(r"^set " + variable + r" (\[list(.*?)\]|(\S+))", text, re.M | re.S)
        if not match:
            fail(f"{path} sets no {variable}")
        words = (match.group(2) or match.group(3)).replace("\\\n", " ").split()
        lefs += [os.path.expandvars(word) for word in words]
    return lefs


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, pin = words[1], None
                masters[name] = {"class": "", "area": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                try:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unreadable SIZE of {name}")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        fail("no MACRO in the LEFs " + " ".join(paths))
    return masters


def read_components(path):
    text = read_text(path, "DEF")
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    components = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unreadable component '{' '.join(words[:4])}'")
        components[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    if len(components) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} components and lists {len(components)}")
    return components


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def read_netlist(path):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        tokens.append(("word", escaped if escaped is not None else word) if mark is None and number is None
                      else ("number", number) if number is not None else ("mark", mark))
    position = 0

    def error(message):
        fail(f"{path}: {message} near token {position} ({' '.join(t[1] for t in tokens[position:position + 6])})")

    def take(mark):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != mark:
            error(f"'{mark}' expected")
        position += 1

    def select(name):
        nonlocal position
        if position < len(tokens) and tokens[position][1] == "[":
            end = position
            while end < len(tokens) and tokens[end][1] != "]":
                end += 1
            inside = "".join(t[1] for t in tokens[position + 1:end])
            position = end + 1
            if ":" in inside:
                high, low = (int(bound) for bound in inside.split(":"))
                step = 1 if high >= low else -1
                return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
            return [f"{name}[{inside}]"]
        return [name]

    def signal():
        nonlocal position
        if position >= len(tokens):
            error("signal expected")
        kind, value = tokens[position]
        position += 1
        if value == "{":
            bits = []
            while tokens[position][1] != "}":
                bits += signal()
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return bits
        if kind == "number":
            return [None]
        if kind != "word":
            error("signal expected")
        return select(value)

    modules = 0
    ports, instances, aliases = {}, {}, []
    while position < len(tokens):
        kind, value = tokens[position]
        if value == "module":
            modules += 1
            while position < len(tokens) and tokens[position][1] != ";":
                position += 1
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            end = position
            while end < len(tokens) and tokens[end][1] != ";":
                end += 1
            words = tokens[position + 1:end]
            bits = None
            index = 0
            while index < len(words):
                if words[index][1] == "[":
                    try:
                        high, low = int(words[index + 1][1]), int(words[index + 3][1])
                    except (IndexError, ValueError):
                        error("unreadable range")
                    bits = range(min(high, low), max(high, low) + 1)
                    index += 5
                    continue
                if words[index][0] == "word" and value != "wire":
                    for name in ([f"{words[index][1]}[{bit}]" for bit in bits] if bits else [words[index][1]]):
                        ports[name] = value
                index += 1
            position = end + 1
        elif value == "assign":
            position += 1
            left = signal()
            take("=")
            right = signal()
            take(";")
            if len(left) != len(right):
                error("assign of unequal widths")
            aliases += zip(left, right)
        elif value == "endmodule":
            position += 1
        elif kind == "word":
            master = value
            if position + 1 >= len(tokens) or tokens[position + 1][0] != "word":
                error("instance name expected")
            name = tokens[position + 1][1]
            position += 2
            take("(")
            pins = []
            while tokens[position][1] != ")":
                take(".")
                pin = tokens[position][1]
                position += 1
                take("(")
                nets = signal() if tokens[position][1] != ")" else []
                take(")")
                pins.append((pin, nets))
                if tokens[position][1] == ",":
                    position += 1
            take(")")
            take(";")
            instances[name] = (master, pins)
        else:
            error("statement expected")
    if modules != 1:
        fail(f"{path} holds {modules} modules; the split reads a flat netlist")
    if not instances:
        fail(f"{path} has no instance")
    return ports, instances, aliases


def unit_of(name):
    return re.sub(r"\[\d+\]$", "", name.split(".")[0]) if "." in name else TOP


def nearest(order, anchors, links):
    """The least number of steps along links from each node to an anchor of each unit."""
    distance = {}
    for node in order:
        best = {}
        for other in links[node]:
            if other in anchors:
                best[anchors[other]] = 1
            elif other in distance:
                for unit, steps in distance[other].items():
                    if steps + 1 < best.get(unit, 1 << 30):
                        best[unit] = steps + 1
        distance[node] = best
    return distance


def topological(nodes, links):
    """Nodes with every node behind its links first; back edges of a loop are passed over and counted."""
    order, state, loops = [], {}, 0
    for start in sorted(nodes):
        if start in state:
            continue
        stack = [(start, iter(links[start]))]
        state[start] = 1
        while stack:
            node, following = stack[-1]
            for other in following:
                if other not in nodes:
                    continue
                if other not in state:
                    state[other] = 1
                    stack.append((other, iter(links[other])))
                    break
                if state[other] == 1:
                    loops += 1
            else:
                stack.pop()
                state[node] = 2
                order.append(node)
    return order, loops


def logic_units(instances, masters, aliases):
    """The unit of each synthesized gate: that of the nearest registers or macros that its output reaches, or,
    where it reaches none, of the nearest that feed it."""
    root = {}

    def find(net):
        while net in root:
            net = root[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None and find(left) != find(right):
            root[find(left)] = find(right)
    anchors, drivers, loads = {}, collections.defaultdict(list), collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        lef = masters[master]
        if lef["class"].startswith("BLOCK") or "CLK" in lef["pins"]:
            anchors[name] = unit_of(name)
        for pin, nets in pins:
            direction = lef["pins"].get(pin) or lef["pins"].get(pin + "[0]")
            if direction is None:
                fail(f"{name} ({master}) connects pin {pin}, which its LEF lacks")
            for net in nets:
                if net is not None:
                    (drivers if direction == "OUTPUT" else loads)[find(net)].append(name)
    gates = {name for name in instances if name not in anchors}
    fanout, fanin = collections.defaultdict(set), collections.defaultdict(set)
    for net, sources in drivers.items():
        for source in sources:
            for sink in loads.get(net, ()):
                fanout[source].add(sink)
                fanin[sink].add(source)
    order, loops = topological(gates, fanout)
    ahead = nearest(order, anchors, fanout)
    order, _ = topological(gates, fanin)
    behind = nearest(order, anchors, fanin)

    units, ways = {}, collections.Counter()
    for gate in gates:
        after, before = ahead[gate], behind[gate]
        if after:
            least = min(after.values())
            candidates = sorted(unit for unit, steps in after.items() if steps == least)
            if len(candidates) == 1:
                way = "by the one unit that their fan-out reaches" if len(after) == 1 else \
                      "by the nearest unit in their fan-out"
            else:
                candidates.sort(key=lambda unit: (before.get(unit, 1 << 30), unit))
                way = "by their fan-in, between units at equal distance in their fan-out"
            units[gate] = candidates[0]
        elif before:
            least = min(before.values())
            units[gate] = sorted(unit for unit, steps in before.items() if steps == least)[0]
            way = "by their fan-in, reaching no register or macro"
        else:
            units[gate] = TOP
            way = "at the top level, between ports and constants"
        ways[way] += 1
    return anchors, units, ways, loops


def split(arguments):
    if not arguments.lef and not arguments.tech:
        fail("name the set-up with --tech or the LEFs with --lef")
    lefs = list(arguments.lef) if arguments.lef else tech_lefs(arguments.tech)
    masters = read_lefs(lefs)
    layout = read_components(arguments.def_file)
    _, synthesized, aliases = read_netlist(arguments.netlist)
    eco_names = set(read_netlist(arguments.eco_netlist)[1]) - set(synthesized) if arguments.eco_netlist else set()

    for name, master in list(layout.items()) + [(name, cell[0]) for name, cell in synthesized.items()]:
        if master not in masters:
            fail(f"{name}: master {master} is in no LEF read")
        if masters[master]["area"] is None:
            fail(f"{name}: master {master} has no SIZE")

    anchors, gate_unit, ways, loops = logic_units(synthesized, masters, aliases)

    rows = collections.OrderedDict()
    names = collections.defaultdict(list)

    def add(section, row, area, count=1, name=None):
        entry = rows.setdefault((section, row), [0, 0.0])
        entry[0] += count
        entry[1] += area
        if name is not None and len(names[section, row]) < 8:
            names[section, row].append(name)

    # what synthesis made, at its own masters, and what layout changed of it
    synthesis = SECTIONS[0][0]
    made_cells, made_total = 0, 0.0
    for name, (made, _) in sorted(synthesized.items()):
        made_lef = masters[made]
        if any(pattern.match(made_lef["class"]) for _, pattern in EXCLUDED):
            continue
        made_area = made_lef["area"]
        made_cells += 1
        made_total += made_area
        master = layout.get(name)
        if master is not None and any(pattern.match(masters[master]["class"]) for _, pattern in EXCLUDED):
            fail(f"{name}: synthesis made a {made} that the layout holds as {master}")
        if any(pattern.match(name) for pattern, _, _ in LAYOUT_NAMES):
            fail(f"{name} is named both as synthesis and as a layout stage names its own cells")
        resized = "resized synthesized cells"
        if TIE.match(made_lef["class"]):
            add("ports, ties and spares", "tie cells", made_area)
        elif CLOCK_GATE.match(made):
            if master is not None and not CLOCK_GATE.match(master):
                fail(f"{name}: synthesis made a clock gate ({made}) that the layout holds as {master}")
            add("clock", "clock gates, at the masters synthesis chose", made_area)
            resized = "clock gates resized"
        elif name in anchors:
            add(synthesis, f"{unit_of(name)} registers", made_area)
            plain = PLAIN_FLOP.match(made)
            if master is not None and plain and SCAN_FLOP.match(master):
                twin = SCAN_TWIN.format(*plain.groups())
                if twin not in masters or masters[twin]["area"] is None:
                    fail(f"{name}: the scan twin {twin} of {made} has no size")
                add("scan", "scan twins of synthesized flops", masters[twin]["area"] - made_area)
                made, made_area = twin, masters[twin]["area"]
        else:
            add(synthesis, f"{gate_unit[name]} logic", made_area)
        if master is None:
            add("setup repair", "synthesized cells removed", -made_area, count=-1)
        elif master != made:
            add("clock" if resized.startswith("clock") else "setup repair", resized, masters[master]["area"] - made_area)

    # what layout added
    excluded = collections.OrderedDict((label, [0, 0.0]) for label, _ in EXCLUDED)
    for name, master in sorted(layout.items()):
        lef = masters[master]
        area = lef["area"]
        left_out = [label for label, pattern in EXCLUDED if pattern.match(lef["class"])]
        if left_out:
            excluded[left_out[0]][0] += 1
            excluded[left_out[0]][1] += area
            continue
        if name in synthesized:
            continue
        layout_kind = [(kind, allowed) for pattern, kind, allowed in LAYOUT_NAMES if pattern.match(name)]
        if len(layout_kind) > 1:
            fail(f"{name} matches the names of {layout_kind[0][0]} and {layout_kind[1][0]}")
        if layout_kind:
            kind, allowed = layout_kind[0]
            if allowed is not None and not allowed.match(master):
                fail(f"{name} is named as {kind} but is a {master}, so its kind cannot be told")
            section, row = {"hold buffers": ("hold repair", "hold buffers"),
                            "repair buffers": ("setup repair", "buffers and inverters"),
                            "rebuilt logic": ("setup repair", "rebuilt logic"),
                            "clock tree": ("clock", "clock tree buffers"),
                            "port buffers": ("ports, ties and spares", "port buffers"),
                            "eco": ("eco change", "eco cells")}[kind]
            add(section, row, area, name=name)
        elif SPARE.match(name):
            add("ports, ties and spares", "spare cells", area, name=name)
        elif name in eco_names:
            add("eco change", "eco cells", area, name=name)
        elif TIE.match(lef["class"]) and re.sub(r"_\d+$", "", name) in synthesized:
            # the repair of tie fanout gives each load a tie cell of its own, named after the load
            add("ports, ties and spares", "tie cells", area, name=name)
        else:
            add("other", "other", area, name=name)

    table = []
    units = sorted({row for section, row in rows if section == synthesis},
                   key=lambda row: (row.startswith(TOP), row.rsplit(" ", 1)[0], not row.endswith("registers")))
    for section, members in SECTIONS:
        listed = [(row, "cells") for row in units] if members is None else \
                 [(row, "change" if change else "cells") for row, change in members]
        listed = [(row, kind) for row, kind in listed if (section, row) in rows or section not in ("eco change", "other")]
        for row, kind in listed:
            count, area = rows.get((section, row), [0, 0.0])
            table.append((section, row, count, area, kind))
        if len(listed) > 2:
            table.append((section, "subtotal", sum(count for _, _, count, _, kind in table[-len(listed):]
                                                   if kind == "cells"),
                          sum(area for _, _, _, area, _ in table[-len(listed):]), "subtotal"))
    total_cells = sum(count for _, _, count, _, kind in table if kind == "cells")
    total_area = sum(area for _, _, _, area, kind in table if kind != "subtotal")
    if total_cells != len(layout) - sum(count for count, _ in excluded.values()):
        fail(f"the rows count {total_cells} cells, the layout holds "
             f"{len(layout) - sum(count for count, _ in excluded.values())}")

    hold = rows.get(("hold repair", "hold buffers"), [0, 0.0])
    notes = [("hold buffers", f"{hold[0]} cells, {hold[1]:.2f} um2")]
    if arguments.signoff_area:
        try:
            figure = float(arguments.signoff_area)
        except ValueError:
            fail(f"unreadable sign-off figure {arguments.signoff_area}")
        digits = len(arguments.signoff_area.partition(".")[2])
        difference = total_area - figure
        if abs(difference) <= 0.5 * 10 ** -digits + 1e-9:
            notes.append(("sign-off", f"reconciles with cell_area_um2 {arguments.signoff_area} "
                                      f"(difference {difference:+.3f} um2, the figure given to {10 ** -digits:g} um2)"))
        else:
            notes.append(("sign-off", f"DIFFERS from cell_area_um2 {arguments.signoff_area} by {difference:+.2f} um2"))
    else:
        notes.append(("sign-off", "no cell_area_um2 given to reconcile with"))
    for label, (count, area) in excluded.items():
        notes.append((f"left out of the total: {label}", f"{count} cells, {area:.2f} um2"))
    notes.append(("synthesis", f"{made_cells} standard cells, {made_total:.2f} um2 by their LEF sizes"))
    for way, count in sorted(ways.items(), key=lambda item: -item[1]):
        notes.append(("units of synthesized gates", f"{count} {way}"))
    if loops:
        notes.append(("units of synthesized gates", f"{loops} loops of gates passed over"))
    for (section, row), listed in names.items():
        if section == "other":
            notes.append(("other", f"{rows[section, row][0]} cells, first {' '.join(listed)}"))
    return {"label": arguments.label or arguments.def_file, "table": table, "total": (total_cells, total_area),
            "notes": notes}


def write_tsv(result, path):
    try:
        with open(path, "w") as handle:
            handle.write("section\trow\tcells\tarea_um2\tkind\n")
            for section, row, count, area, kind in result["table"]:
                handle.write(f"{section}\t{row}\t{count}\t{area:.6f}\t{kind}\n")
            handle.write(f"total\ttotal\t{result['total'][0]}\t{result['total'][1]:.6f}\ttotal\n")
            for key, text in result["notes"]:
                handle.write(f"note\t{key}\t\t{text}\tnote\n")
            handle.write(f"label\t{result['label']}\t\t\tlabel\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def read_tsv(path):
    result = {"table": [], "notes": [], "label": path}
    lines = read_text(path, "split").splitlines()
    if not lines or lines[0] != "section\trow\tcells\tarea_um2\tkind":
        fail(f"{path} is not a table that area_split.py wrote")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[4] not in ("cells", "change", "subtotal", "total", "note", "label"):
            fail(f"{path}:{number}: unreadable line")
        section, row, count, area, kind = fields
        try:
            if kind == "note":
                result["notes"].append((row, area))
            elif kind == "label":
                result["label"] = row
            elif kind == "total":
                result["total"] = (int(count), float(area))
            else:
                result["table"].append((section, row, int(count), float(area), kind))
        except ValueError:
            fail(f"{path}:{number}: unreadable figures")
    if "total" not in result:
        fail(f"{path} has no total")
    return result


LEGEND = ("Synthesized cells count at the masters synthesis chose, those that layout removed included, and the\n"
          "removed ones are taken off under setup repair. Rows marked (change) give the area by which layout changed\n"
          "cells that synthesis made, with the number of cells changed, which the counts of subtotals and total\n"
          "leave out.")


def row_label(row, kind):
    return row + " (change)" if kind == "change" else row


def print_split(result):
    print(f"standard-cell area of {result['label']}")
    print(LEGEND)
    print()
    print(f"{'kind':<58}{'cells':>8}{'area um2':>12}")
    section_now = None
    for section, row, count, area, kind in result["table"]:
        if section != section_now:
            print(section)
            section_now = section
        print(f"  {row_label(row, kind):<56}{count:>8}{area:>12.2f}")
    print(f"{'total':<58}{result['total'][0]:>8}{result['total'][1]:>12.2f}")
    print()
    for key, text in result["notes"]:
        print(f"{key}: {text}")


def print_compare(before, after):
    print(f"standard-cell area of {before['label']} and {after['label']}, and the change from the first to the second")
    print(LEGEND)
    print()
    print(f"{'':<52}{before['label'][:18]:>18}{after['label'][:18]:>18}")
    print(f"{'kind':<52}{'cells':>8}{'um2':>10}{'cells':>8}{'um2':>10}{'change um2':>12}")
    order = [section for section, _ in SECTIONS]
    keys = []
    for result in (before, after):
        for section, row, _, _, kind in result["table"]:
            if (section, row, kind) not in keys:
                keys.append((section, row, kind))
    keys.sort(key=lambda key: (order.index(key[0]) if key[0] in order else len(order), key[2] == "subtotal"))
    values = [{(section, row, kind): (count, area) for section, row, count, area, kind in result["table"]}
              for result in (before, after)]
    section_now = None
    for section, row, kind in keys:
        if section != section_now:
            print(section)
            section_now = section
        (count_a, area_a), (count_b, area_b) = (value.get((section, row, kind), (0, 0.0)) for value in values)
        print(f"  {row_label(row, kind):<50}{count_a:>8}{area_a:>10.2f}{count_b:>8}{area_b:>10.2f}"
              f"{area_b - area_a:>+12.2f}")
    (count_a, area_a), (count_b, area_b) = before["total"], after["total"]
    print(f"{'total':<52}{count_a:>8}{area_a:>10.2f}{count_b:>8}{area_b:>10.2f}{area_b - area_a:>+12.2f}")
    for result in (before, after):
        print()
        print(result["label"])
        for key, text in result["notes"]:
            print(f"  {key}: {text}")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a build by kind, from its layout (DEF), "
                                                 "its synthesized netlist and the kit's LEFs.")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("split", help="the split of one build")
    one.add_argument("--def", dest="def_file", required=True, help="the layout, such as a build's final DEF")
    one.add_argument("--netlist", required=True, help="the synthesized netlist that the layout was made from")
    one.add_argument("--eco-netlist", help="the synthesized netlist of a functional ECO on that layout")
    one.add_argument("--tech", help="the set-up that names the LEFs (a level's tech/tech.tcl)")
    one.add_argument("--lef", action="append", help="a LEF of cells or macros, instead of those of --tech")
    one.add_argument("--signoff-area", help="sign-off's cell_area_um2 of the build, as it was printed")
    one.add_argument("--label", help="the build's name in the output")
    one.add_argument("--tsv", help="also write the split here")
    two = commands.add_parser("compare", help="two splits in columns, from their tables")
    two.add_argument("before")
    two.add_argument("after")
    arguments = parser.parse_args()
    if arguments.command == "split":
        result = split(arguments)
        print_split(result)
        if arguments.tsv:
            write_tsv(result, arguments.tsv)
    else:
        print_compare(read_tsv(arguments.before), read_tsv(arguments.after))


if __name__ == "__main__":
    main()
