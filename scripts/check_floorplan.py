#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets of its level.

Usage: check_floorplan.py [--level NAME] [--tech TECH.tcl] PLACED.def
"""

import argparse
import fnmatch
import math
import re
import statistics
import sys
from pathlib import Path

from block_settings import Settings, SettingsError, level_name, split_list

root = Path(__file__).resolve().parent.parent
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def passed(text):
    print(f"pass {text}")


def tcl_value(path, name):
    match = re.search(rf"^set {name} (.+)$", path.read_text(), re.M)
    if not match:
        fail(f"{path.name} sets no {name}")
        return None
    return match.group(1).strip()


parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--level", default=level_name())
parser.add_argument("--tech")
arguments = parser.parse_args()

# the level's targets, every one read before the layout so that a missing setting stops the check at once
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
EDGES = ("north", "south", "west", "east")
NUMBERS = "zero one two three four five six seven eight nine ten eleven twelve".split()
try:
    settings = Settings(arguments.level)
    aspect = settings.number("block_check_aspect")
    aspect_tolerance = settings.number("block_check_aspect_tolerance")
    long_edges = settings.list("block_check_long_edges")
    die_area_range = settings.numbers("block_check_die_area", 2)
    core_utilization, placed_utilization = settings.numbers("block_check_utilization", 2)
    macro_counts = [(int(count), note) for count, note in settings.pairs("block_check_macro_counts")]
    macro_rules = [(pattern, edge, split_list(names))
                   for pattern, edge, names in settings.groups("block_check_macros", 3)]
    macro_edge_distance = settings.number("block_check_macro_edge_distance")
    halo = settings.number("block_check_macro_halo")
    macro_pair = re.compile(settings.text("block_check_macro_pair"))
    pair_gap = settings.number("block_check_pair_gap")
    edge_pairs = [(edge, int(count)) for edge, count in settings.pairs("block_check_edge_pairs")]
    want = [(prefix, side, tuple(float(value) for value in split_list(span)) or None)
            for prefix, side, span in settings.groups("block_check_pins", 3)]
    bare_edge = settings.text("block_check_bare_edge")
    min_pins = int(settings.number("block_check_min_pins"))
    scan_direction = settings.text("block_check_scan_direction")
    slvt_limit = settings.number("block_check_slvt_share")
    bottom_layer, top_layer = settings.list("block_check_signal_layers")
    supply_pin_layer = settings.text("block_check_supply_pins")
    spare_prefix = settings.text("block_spare_prefix")
    spare_reach = settings.number("block_spare_reach")
    spare_masters = settings.list("block_spare_cells")
    scan_chains = [(port, int(count)) for port, count in settings.pairs("block_scan_chains")]
    scan_in = settings.text("block_scan_in")
    scan_out = settings.text("block_scan_out")
    reset_sync = re.compile(settings.text("block_scan_exclude"))
except (SettingsError, ValueError, re.error) as error:
    sys.exit(f"FAIL {error}")
for edge in long_edges + [edge for _, edge, _ in macro_rules] + [edge for edge, _ in edge_pairs] + \
        [side for _, side, _ in want] + [bare_edge]:
    if edge not in EDGES:
        sys.exit(f"FAIL {settings.file.name} names an edge '{edge}'")
if sorted(long_edges) not in (["north", "south"], ["east", "west"]):
    sys.exit(f"FAIL block_check_long_edges is '{' '.join(long_edges)}', not two opposite edges")
if scan_direction not in EDGES:
    sys.exit(f"FAIL block_check_scan_direction is '{scan_direction}', not an edge")
for _, _, names in macro_rules:
    unknown = [name for name in names if name not in ORIENTATIONS]
    if unknown or not names:
        sys.exit(f"FAIL block_check_macros names an orientation '{' '.join(unknown)}'")
for prefix, _, span in want:
    if span and (len(span) != 2 or not 0 <= span[0] <= span[1] <= 1):
        sys.exit(f"FAIL the span of {prefix} in block_check_pins is not two fractions of an edge")
layer_numbers = [int(layer[1:]) if re.fullmatch(r"M\d", layer) else None
                 for layer in (bottom_layer, top_layer, supply_pin_layer)]
if None in layer_numbers:
    sys.exit("FAIL block_check_signal_layers and block_check_supply_pins must name metal layers M1 to M9")
bottom_number, top_number, supply_number = layer_numbers

# sizes of every cell and macro, from the kit's LEF files that the technology set-up names
tech = Path(arguments.tech) if arguments.tech else root / "build" / settings.level / "tech" / "tech.tcl"
if not tech.is_file():
    sys.exit(f"FAIL no {tech}: run the technology set-up first")
lefs = re.findall(r"(/\S+\.lef)", tech.read_text())
sizes, classes = {}, {}
for lef in lefs:
    text = Path(lef).read_text()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            classes[name] = kind.group(1) if kind else ""

# the placed layout
def_path = Path(arguments.layout)
if not def_path.is_file():
    sys.exit(f"FAIL no layout {def_path}")
text = def_path.read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
if not rows:
    sys.exit("FAIL the layout has no rows")
row_height = sizes.get("TAPCELL_ASAP7_75t_L", (0, 0.27))[1]
core = (min(r[0] for r in rows), min(r[1] for r in rows),
        max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
cells, macros = [], []
status_of = {}
for name, master, status, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)(?:\s+\+ \w+ \S+)*?\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    if master not in sizes:
        fail(f"{name}: master {master} is in no LEF of the set-up")
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    entry = (name, master, orient, box)
    status_of[name] = status

    # fill and decap of a routed layout carry no logic
    if classes[master] == "CORE SPACER":
        continue
    (macros if classes[master].startswith("BLOCK") else cells).append(entry)
unplaced = len(re.findall(r"^\s*- \S+ \S+\s*;", components, re.M))
if unplaced:
    fail(f"{unplaced} instances are not placed")

# utilization: the core was sized for the planned share of the synthesized cells and macros
floorplan = settings.folder / "floorplan.tcl"
planned = tcl_value(floorplan, "utilization")
if not planned or not re.fullmatch(r"[\d.]+", planned) or float(planned) != core_utilization:
    fail(f"floorplan.tcl no longer sizes the core for {core_utilization:.0%} utilization")
core_area = (core[2] - core[0]) * (core[3] - core[1])
used = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, _, b in cells + macros)
utilization = used / core_area
width, height = die[2] - die[0], die[3] - die[1]
print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, die {width:.2f} x {height:.2f} um, "
      f"utilization {100 * utilization:.1f}% placed")
ratio = width / height if "north" in long_edges else height / width
if not aspect * (1 - aspect_tolerance) <= ratio <= aspect * (1 + aspect_tolerance):
    fail(f"outline is {ratio:.2f}:1, not {aspect:g}:1 with the long edges {long_edges[0]} and {long_edges[1]}")
if not die_area_range[0] <= width * height <= die_area_range[1]:
    fail(f"die area {width * height:,.0f} um2 lies outside {die_area_range[0]:,.0f} to {die_area_range[1]:,.0f} um2")
if utilization > placed_utilization:
    fail(f"placed utilization {100 * utilization:.1f}% is over {placed_utilization:.0%}, too full to route and repair")


# how far a box stands from an edge of the core
def edge_distance(box, edge):
    return {"south": box[1] - core[1], "north": core[3] - box[3], "west": box[0] - core[0],
            "east": core[2] - box[2]}[edge]


# macros: count, orientation, edge, halo and keep-out; a macro takes the rule of its nearest edge among those
# whose pattern matches its name
macro_failures = len(failures)
if len(macros) not in [count for count, _ in macro_counts]:
    others = " or ".join(f"{count} {note}".strip() for count, note in macro_counts[1:])
    fail(f"{len(macros)} macros, want {macro_counts[0][0]}" + (f" (or {others})" if others else ""))
edge_of_macro = {}
for name, master, orient, box in macros:
    plain_name = name.replace("\\", "")
    rules = [(edge, names) for pattern, edge, names in macro_rules if fnmatch.fnmatchcase(plain_name, pattern)]
    if not rules:
        fail(f"macro {name} matches no macro rule of the level")
        continue
    edge, names = min(rules, key=lambda rule: edge_distance(box, rule[0]))
    edge_of_macro[name] = edge
    if orient not in [ORIENTATIONS[each] for each in names]:
        fail(f"macro {name} has orientation {orient}, want {' or '.join(names)}")
    if edge_distance(box, edge) > macro_edge_distance:
        fail(f"macro {name} stands {edge_distance(box, edge):.2f} um off the {edge} edge")
intruders = 0
for name, master, orient, box in cells:
    if classes[master] == "CORE WELLTAP":
        continue
    for macro, _, _, mbox in macros:
        if box[0] < mbox[2] + halo - 1e-3 and mbox[0] - halo + 1e-3 < box[2] and \
           box[1] < mbox[3] + halo - 1e-3 and mbox[1] - halo + 1e-3 < box[3]:
            intruders += 1
            if intruders <= 5:
                fail(f"cell {name} lies within the {halo:g} um halo of {macro}")
if intruders:
    fail(f"{intruders} cells in macro halos")
elif len(failures) == macro_failures:
    orientation_names = " or ".join(dict.fromkeys(each for _, _, names in macro_rules for each in names))
    edge_names = list(dict.fromkeys(edge for _, edge, _ in macro_rules))
    edge_text = edge_names[0] if len(edge_names) == 1 else ", ".join(edge_names[:-1]) + f" and {edge_names[-1]}"
    passed(f"{len(macros)} macros in {orientation_names} on the {edge_text} edge{'s' if len(edge_names) > 1 else ''}, "
           "halos clear")

# a lane's two macros stand together on one edge, and each edge holds its number of pairs
pairs = {}
for name, master, orient, box in macros:
    match = macro_pair.search(name.replace("\\", ""))
    if match:
        pairs.setdefault(match.group(1), []).append((name, box))
pairs_on = {}
for key, members in sorted(pairs.items()):
    if len(members) != 2:
        fail(f"macro pair {key} holds {len(members)} macros, want 2")
        continue
    (first, first_box), (second, second_box) = members
    edges = [edge_of_macro.get(first), edge_of_macro.get(second)]
    if edges[0] != edges[1]:
        fail(f"the macros of pair {key} stand on the {edges[0]} and {edges[1]} edges")
        continue
    along = 0 if edges[0] in ("north", "south") else 1
    gap = max(first_box[along], second_box[along]) - min(first_box[along + 2], second_box[along + 2])
    if gap > pair_gap + 1e-3:
        fail(f"the macros of pair {key} stand {gap:.2f} um apart along the {edges[0]} edge, over {pair_gap:g} um")
    pairs_on[edges[0]] = pairs_on.get(edges[0], 0) + 1
for edge, count in edge_pairs:
    if pairs_on.get(edge, 0) != count:
        found = pairs_on.get(edge, 0)
        fail(f"{found} macro pair{'' if found == 1 else 's'} on the {edge} edge, want {count}")

# spare cells: clusters of every listed master, fixed, and every point of the rows within the reach of each cell
# of a complete cluster; the rows are sampled every half micron
clusters = {}
for name, master, orient, box in cells:
    if not name.startswith(spare_prefix):
        continue
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if not name.endswith(f"_{base}"):
        fail(f"spare {name} is not named after its master {master}")
        continue
    clusters.setdefault(name[:-len(base) - 1], []).append((name, master, box))
# a spare is in use once a metal fix has connected its output. It stays a spare, fixed where it stands and counted
# in its cluster, since the reach rule is kept by the spares' places; whether the next fix still finds each master
# free within the reach is a second rule, below
driven = set()
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
for net in re.findall(r"^\s*- (.*?);", nets.group(1) if nets else "", re.M | re.S):
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net.split("+ ROUTED")[0]):
        if inst.startswith(spare_prefix) and pin in ("Y", "QN", "H"):
            driven.add(inst)
complete = []
in_use = {}
for stem, members in sorted(clusters.items()):
    loose = [name for name, _, _ in members if status_of[name] != "FIXED"]
    if loose:
        fail(f"spare cluster {stem}: {len(loose)} cells are not fixed, such as {loose[0]}")
    used = [name for name, _, _ in members if name in driven]
    if used:
        in_use[stem] = used
    if sorted(master for _, master, _ in members) != sorted(spare_masters):
        fail(f"spare cluster {stem} is incomplete: {len(members)} of {len(spare_masters)} masters")
    elif not loose:
        xs = [(box[0] + box[2]) / 2 for _, _, box in members]
        ys = [(box[1] + box[3]) / 2 for _, _, box in members]
        complete.append((min(xs), max(xs), min(ys), max(ys)))
for stem, used in in_use.items():
    print(f"spares in use in cluster {stem}: {' '.join(used)}")
farthest, where = 0.0, None
for row_x, row_y, count, step in rows:
    point_y = row_y + row_height / 2
    near = [(low_x, high_x, max(abs(low_y - point_y), abs(high_y - point_y)))
            for low_x, high_x, low_y, high_y in complete
            if min(abs(low_y - point_y), abs(high_y - point_y)) <= spare_reach]
    for step_index in range(int(count * step / 0.5) + 1):
        point_x = row_x + min(step_index * 0.5, count * step)
        nearest = min((math.hypot(max(point_x - low_x, high_x - point_x), offset) for low_x, high_x, offset in near),
                      default=math.inf)
        if nearest > farthest:
            farthest, where = nearest, (point_x, point_y)
        # one point past the reach fails the layout, so the rest of the row is not sampled
        if nearest > spare_reach + 1:
            break
spare_count = sum(len(members) for members in clusters.values())
print(f"spares: {spare_count} cells in {len(clusters)} clusters, {len(complete)} complete and fixed, "
      f"{sum(len(used) for used in in_use.values())} in use")
if farthest > spare_reach:
    at = f"({where[0]:.1f}, {where[1]:.1f}) um"
    fail(f"row point {at} lies {'beyond' if math.isinf(farthest) else f'{farthest:.1f} um from'} "
         f"the cells of any complete spare cluster, over the {spare_reach:g} um reach")
else:
    passed(f"every row point lies within {farthest:.1f} um of the cells of a complete spare cluster")

# with spares in use, every row point must still have a free cell of each master within the reach
if in_use:
    for base in [re.sub(r"_ASAP7_75t_\w+$", "", master) for master in spare_masters]:
        free = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for members in clusters.values()
                for name, _, box in members if name.endswith(f"_{base}") and name not in driven]
        worst, worst_at = 0.0, None
        for row_x, row_y, count, step in rows:
            point_y = row_y + row_height / 2
            near = [(x, y) for x, y in free if abs(y - point_y) <= spare_reach]
            for step_index in range(int(count * step / 0.5) + 1):
                point_x = row_x + min(step_index * 0.5, count * step)
                nearest = min((math.hypot(point_x - x, point_y - y) for x, y in near), default=math.inf)
                if nearest > worst:
                    worst, worst_at = nearest, (point_x, point_y)
        if worst > spare_reach:
            fail(f"row point ({worst_at[0]:.1f}, {worst_at[1]:.1f}) um has no free {base} spare within the "
                 f"{spare_reach:g} um reach")
        else:
            passed(f"every row point has a free {base} spare within {worst:.1f} um")

# pins by edge
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
edge_of = {}
for block in re.split(r"^\s*- ", pins, flags=re.M)[1:]:
    name = block.split()[0]
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if re.search(r"\+ USE (?:POWER|GROUND)", block):
        continue
    if not place:
        fail(f"pin {name} is not placed")
        continue
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    sides = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge_of[name] = (min(sides, key=sides.get), x, y)

# a span runs along its edge from the west end, or from the south end of a west or east edge
for name, (edge, x, y) in sorted(edge_of.items()):
    if edge == bare_edge:
        fail(f"pin {name} is on the {bare_edge} edge")
    for prefix, side, span in want:
        if name.startswith(prefix):
            if edge != side:
                fail(f"pin {name} is on the {edge} edge, want {side}")
                continue
            position, start, length = (x, die[0], width) if side in ("north", "south") else (y, die[1], height)
            if span and not span[0] <= (position - start) / length <= span[1]:
                fail(f"pin {name} lies at {position:.1f} um, outside {span[0]:.0%} to {span[1]:.0%} of the {side} edge")
unsigned = [name for name in edge_of if not any(name.startswith(p) for p, _, _ in want)]
if unsigned:
    fail(f"pins with no side in the plan: {' '.join(unsigned[:5])}")
if len(edge_of) < min_pins:
    fail(f"only {len(edge_of)} placed pins")

# threshold voltages: the SLVT share of the instances
logic = [c for c in cells if classes[c[1]] != "CORE WELLTAP"]
slvt = sum(1 for c in logic if c[1].endswith("_ASAP7_75t_SL"))
share = slvt / max(len(logic), 1)
if share > slvt_limit:
    fail(f"SLVT is {100 * share:.1f}% of {len(logic)} instances, over {slvt_limit:.0%}")
else:
    passed(f"SLVT is {100 * share:.1f}% of {len(logic)} instances")

# routing layers: signals up to the top signal layer, supplies alone above it
supply_layers = [f"M{number}" for number in range(top_number + 1, supply_number + 1)]
if tcl_value(tech, "tech_top_signal_layer") != top_layer:
    fail(f"the set-up routes signals above {top_layer}")
signal_layers = tcl_value(tech, "tech_signal_layers")
allowed = f"M[{bottom_number}-{top_number}]"
if not signal_layers or not re.fullmatch(f"{allowed}-{allowed}", signal_layers):
    fail(f"signal layers {signal_layers} leave {bottom_layer} to {top_layer}")
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if nets and supply_layers and re.search(rf"\b(?:ROUTED|NEW) (?:{'|'.join(supply_layers)})\b", nets.group(1)):
    fail(f"signal wires on {' or '.join(supply_layers)}")
pdn = (settings.folder / "pdn.tcl").read_text()
if not re.search(rf"define_pdn_grid -name core .*-pins {supply_pin_layer}\b", pdn):
    fail(f"the supply pins are not on {supply_pin_layer}")
if re.search(rf"add_pdn_stripe .*-layer {top_layer}\b", pdn):
    fail(f"the grid puts straps on {top_layer}, a signal layer")
passed(f"signal layers {signal_layers}, supply pins on {supply_pin_layer}")

# scan: every flop a scan flop, chains of one until stitched, then the planned chains from the scan inputs to the
# scan outputs; the flops that the level keeps out of the chains (the reset synchronizers) stay plain flops, and
# spare flops are neither, since their clock is tied until an ECO uses them
chain_count = sum(count for _, count in scan_chains)
every_flop = [c for c in cells if re.match(r"(DFF|SDF)", c[1]) and not c[0].startswith(spare_prefix)]
synchronizers = [c for c in every_flop if reset_sync.search(c[0].replace("\\", ""))]
flops = [c for c in every_flop if c not in synchronizers]
plain = [c for c in flops if c[1].startswith("DFF")]
chained_synchronizers = [c for c in synchronizers if c[1].startswith("SDF")]
if plain:
    fail(f"{len(plain)} flops are not scan flops, such as {plain[0][0]}")
elif chained_synchronizers:
    fail(f"reset synchronizer {chained_synchronizers[0][0]} is a scan flop")
else:
    passed(f"{len(flops)} flops are scan flops, {len(synchronizers)} reset synchronizer flops are not")
# chains: from scan_in[n] through SI and QN of each flop to scan_out[n], every flop on exactly one
netlist = nets.group(1) if nets else ""
pins_of, net_of = {}, {}
for statement in netlist.split(";"):
    match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
    if not match:
        continue
    net = match.group(1)
    members = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    pins_of[net] = members
    for inst, pin in members:
        net_of[(inst, pin)] = net
flop_names = {c[0] for c in flops}
master_of = {c[0]: c[1] for c in cells}


def through_buffers(net, seen=None):
    """The nets that carry one net's value through buffers and inverters, repair's additions."""
    seen = seen if seen is not None else set()
    if net in seen:
        return seen
    seen.add(net)
    for inst, pin in pins_of.get(net, []):
        if pin == "A" and re.match(r"(BUF|INV|HB)", master_of.get(inst, "")):
            following = net_of.get((inst, "Y"))
            if following:
                through_buffers(following, seen)
    return seen


def scan_loads(net):
    return [inst for each in through_buffers(net) for inst, pin in pins_of[each] if pin == "SI"]


def port_loads(net):
    return [pin for each in through_buffers(net) for inst, pin in pins_of[each] if inst == "PIN"]


chain_clocks = [port for port, count in scan_chains for _ in range(count)]
stitched = any(scan_loads(net_of[("PIN", f"{scan_in}[{n}]")]) for n in range(chain_count)
               if ("PIN", f"{scan_in}[{n}]") in net_of)
if not stitched:
    fail(f"scan chains are not stitched: no {scan_in} reaches a scan input")
else:
    visited = set()
    chains = []
    for n in range(chain_count):
        net = net_of.get(("PIN", f"{scan_in}[{n}]"))
        members = []
        while net is not None:
            if f"{scan_out}[{n}]" in port_loads(net):
                break
            following = scan_loads(net)
            if len(following) != 1 or following[0] in visited:
                fail(f"scan chain {n} breaks after {len(members)} flops")
                break
            visited.add(following[0])
            members.append(following[0])
            net = net_of.get((following[0], "QN"))
        else:
            fail(f"scan chain {n} does not reach {scan_out}[{n}]")
        print(f"scan chain {n}: {len(members)} flops")
        chains.append(members)
    unchained = {name.replace("\\", "") for name in flop_names} - {name.replace("\\", "") for name in visited}
    if unchained:
        fail(f"{len(unchained)} flops are on no scan chain")
    else:
        number = NUMBERS[chain_count] if chain_count < len(NUMBERS) else str(chain_count)
        passed(f"{number} scan chains hold all {len(flops)} flops")

    # the chains of one clock are cut in turn along the data flow, so each lies further towards its edge
    centre_of = {c[0]: ((c[3][0] + c[3][2]) / 2, (c[3][1] + c[3][3]) / 2) for c in cells}
    axis = 0 if scan_direction in ("west", "east") else 1
    sign = 1 if scan_direction in ("east", "north") else -1
    medians = [statistics.median(centre_of[name][axis] for name in members if name in centre_of)
               if any(name in centre_of for name in members) else None for members in chains]
    for n in range(1, chain_count):
        if chain_clocks[n] != chain_clocks[n - 1] or None in (medians[n], medians[n - 1]):
            continue
        if sign * (medians[n] - medians[n - 1]) <= 0:
            fail(f"scan chain {n} does not lie {scan_direction} of chain {n - 1} on {chain_clocks[n]}: the median "
                 f"{'xy'[axis]} of their flops is {medians[n]:.1f} against {medians[n - 1]:.1f} um")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")
