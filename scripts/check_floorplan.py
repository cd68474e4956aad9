#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py PLACED.def
"""

import math
import re
import subprocess
import sys
from pathlib import Path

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


# sizes of every cell and macro, from the kit's LEF files that the technology set-up names
tech = root / "build" / "tech" / "tech.tcl"
if not tech.is_file():
    sys.exit("FAIL no build/tech/tech.tcl: run the technology set-up first")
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
def_path = Path(sys.argv[1])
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

# utilization: the core was sized for 52% of the synthesized cells and macros
floorplan = root / "block" / "floorplan.tcl"
if tcl_value(floorplan, "utilization") != "0.52":
    fail("floorplan.tcl no longer sizes the core for 52% utilization")
core_area = (core[2] - core[0]) * (core[3] - core[1])
used = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, _, b in cells + macros)
utilization = used / core_area
width, height = die[2] - die[0], die[3] - die[1]
print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, die {width:.2f} x {height:.2f} um, "
      f"utilization {100 * utilization:.1f}% placed")
if not 3.6 <= width / height <= 4.4:
    fail(f"outline is {width / height:.2f}:1, not 4:1 with the long edges north and south")
if utilization > 0.70:
    fail(f"placed utilization {100 * utilization:.1f}% is over 70%, too full to route and repair")

# macros: count, orientation, south edge, halo and keep-out
if len(macros) not in (8, 10):
    fail(f"{len(macros)} macros, want 10 (or 8 at three lanes)")
for name, master, orient, box in macros:
    if orient not in ("N", "FN"):
        fail(f"macro {name} has orientation {orient}, want R0 or MY")
    if box[1] - core[1] > 0.5:
        fail(f"macro {name} stands {box[1] - core[1]:.2f} um off the south edge")
halo = 1.0
intruders = 0
for name, master, orient, box in cells:
    if classes[master] == "CORE WELLTAP":
        continue
    for macro, _, _, mbox in macros:
        if box[0] < mbox[2] + halo - 1e-3 and mbox[0] - halo + 1e-3 < box[2] and \
           box[1] < mbox[3] + halo - 1e-3 and mbox[1] - halo + 1e-3 < box[3]:
            intruders += 1
            if intruders <= 5:
                fail(f"cell {name} lies within the 1 um halo of {macro}")
if intruders:
    fail(f"{intruders} cells in macro halos")
else:
    passed(f"{len(macros)} macros in R0 or MY on the south edge, halos clear")

# spare cells: clusters of every listed master, fixed, and every point of the rows within the reach of each cell
# of a complete cluster; the rows are sampled every half micron
settings = subprocess.run(["tclsh"], input="source block/block.tcl\n"
                          "puts $block_spare_prefix\nputs $block_spare_reach\nputs $block_spare_cells\n",
                          cwd=root, capture_output=True, text=True)
if settings.returncode or len(settings.stdout.splitlines()) != 3:
    sys.exit(f"FAIL block/block.tcl gives no spare settings: {settings.stderr.strip()}")
spare_prefix, spare_reach, spare_masters = settings.stdout.splitlines()
spare_reach = float(spare_reach)
spare_masters = spare_masters.split()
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
    edge_of[name] = (min(sides, key=sides.get), x)
want = [("s_axis_", "west", None), ("m_axis_", "east", None),
        ("apb_", "north", (0.0, 0.25)), ("scan_", "north", (0.0, 0.25)),
        ("core_clk", "north", (0.4, 0.6)), ("core_rst_n", "north", (0.4, 0.6))]
for name, (edge, x) in sorted(edge_of.items()):
    if edge == "south":
        fail(f"pin {name} is on the south edge")
    for prefix, side, span in want:
        if name.startswith(prefix):
            if edge != side:
                fail(f"pin {name} is on the {edge} edge, want {side}")
            elif span and not span[0] <= x / width <= span[1]:
                fail(f"pin {name} lies at {x:.1f} um, outside {span[0]:.0%} to {span[1]:.0%} of the north edge")
unsigned = [name for name in edge_of if not any(name.startswith(p) for p, _, _ in want)]
if unsigned:
    fail(f"pins with no side in the plan: {' '.join(unsigned[:5])}")
if len(edge_of) < 500:
    fail(f"only {len(edge_of)} placed pins")

# threshold voltages: SLVT at most 35% of the instances
logic = [c for c in cells if classes[c[1]] != "CORE WELLTAP"]
slvt = sum(1 for c in logic if c[1].endswith("_ASAP7_75t_SL"))
share = slvt / max(len(logic), 1)
if share > 0.35:
    fail(f"SLVT is {100 * share:.1f}% of {len(logic)} instances, over 35%")
else:
    passed(f"SLVT is {100 * share:.1f}% of {len(logic)} instances")

# routing layers: signals up to M7, supplies only on M8 and M9
if tcl_value(tech, "tech_top_signal_layer") != "M7":
    fail("the set-up routes signals above M7")
signal_layers = tcl_value(tech, "tech_signal_layers")
if not signal_layers or not re.fullmatch(r"M[1-7]-M[1-7]", signal_layers):
    fail(f"signal layers {signal_layers} leave M1 to M7")
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if nets and re.search(r"\b(?:ROUTED|NEW) M[89]\b", nets.group(1)):
    fail("signal wires on M8 or M9")
pdn = (root / "block" / "pdn.tcl").read_text()
if not re.search(r"define_pdn_grid -name core .*-pins M9", pdn):
    fail("the supply pins are not on M9")
if re.search(r"add_pdn_stripe .*-layer M7", pdn):
    fail("the grid puts straps on M7, a signal layer")
passed(f"signal layers {signal_layers}, supply pins on M9")

# scan: every flop a scan flop, chains of one until stitched, then nine chains from scan_in to scan_out
# the reset synchronizers alone stay plain flops, out of the chains; spare flops are neither, since their clock is
# tied until an ECO uses them
reset_sync = re.compile(r"^u_\w*reset\w*sync\.")
every_flop = [c for c in cells if re.match(r"(DFF|SDF)", c[1]) and not c[0].startswith(spare_prefix)]
synchronizers = [c for c in every_flop if reset_sync.match(c[0].replace("\\", ""))]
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


stitched = any(scan_loads(net_of[("PIN", f"scan_in[{n}]")]) for n in range(9) if ("PIN", f"scan_in[{n}]") in net_of)
if not stitched:
    fail("scan chains are not stitched: no scan_in reaches a scan input")
else:
    visited = set()
    for n in range(9):
        net = net_of.get(("PIN", f"scan_in[{n}]"))
        length = 0
        while net is not None:
            if f"scan_out[{n}]" in port_loads(net):
                break
            following = scan_loads(net)
            if len(following) != 1 or following[0] in visited:
                fail(f"scan chain {n} breaks after {length} flops")
                break
            visited.add(following[0])
            length += 1
            net = net_of.get((following[0], "QN"))
        else:
            fail(f"scan chain {n} does not reach scan_out[{n}]")
        print(f"scan chain {n}: {length} flops")
    unchained = {name.replace("\\", "") for name in flop_names} - {name.replace("\\", "") for name in visited}
    if unchained:
        fail(f"{len(unchained)} flops are on no scan chain")
    else:
        passed(f"nine scan chains hold all {len(flops)} flops")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")
