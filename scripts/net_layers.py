#!/usr/bin/env python3
"""Global-route against detailed-route wire on one layer, net by net, by kind of net and by region.

Usage: net_layers.py LAYER NAME=DUMP_DIR:ROUTED_DEF...

DUMP_DIR is written by scripts/net_layers.tcl from a routed database, ROUTED_DEF is that database's DEF.
"""

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
KINDS = ["clock", "macro pin", "lane data", "control", "unnamed"]
REGIONS = ["over macros", "channels", "rows"]
LANE_UNITS = re.compile(r"^(u_lane|u_broadcast|u_compact|u_out_stream)")


class InputError(Exception):
    pass


def table(path, header):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0].keys())[:len(header)] != header:
        raise InputError(f"{path}: header does not begin {' '.join(header)}")
    return rows


def kind(net):
    if net["type"] == "CLOCK":
        return "clock"
    if int(net["macro_pins"]) > 0:
        return "macro pin"
    if LANE_UNITS.match(net["unit"]):
        return "lane data"
    if net["unit"] != "-":
        return "control"
    return "unnamed"


class Floorplan:
    def __init__(self, dump):
        self.macros = [tuple(float(row[key]) for key in ("xl", "yl", "xh", "yh"))
                       for row in table(dump / "macros.tsv", ["name", "master", "xl", "yl", "xh", "yh"])]
        if not self.macros:
            raise InputError(f"{dump}/macros.tsv: no macros")
        # the macros stand in one row along the south edge; the channels lie between them, below their top edge
        self.top = max(box[3] for box in self.macros)

    def region(self, x, y):
        for xl, yl, xh, yh in self.macros:
            if xl <= x <= xh and yl <= y <= yh:
                return "over macros"
        return "channels" if y <= self.top else "rows"


def route_lengths(dump):
    """Each net's length by layer from the report that the layer ratio check also reads."""
    path = dump / "lengths.csv"
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    lines = path.read_text().splitlines()
    header = lines[0].split()
    columns = [header.index(f"{layer}_wl") - 1 for layer in LAYERS]
    lengths = {"grt": {}, "drt": {}}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(header) or fields[0].rstrip(":") not in lengths:
            raise InputError(f"{path}:{number}: unparsed line: {line!r}")
        values = fields[1:]
        lengths[fields[0].rstrip(":")][values[0]] = {layer: float(values[column])
                                                     for layer, column in zip(LAYERS, columns)}
    return lengths


def guide_regions(dump, floorplan, layer, kinds):
    """Global-route wire on the layer by kind and region, along the middle of each guide in its long direction."""
    regions = defaultdict(float)
    for row in table(dump / "guides.tsv", ["net", "layer", "xl", "yl", "xh", "yh"]):
        if row["layer"] != layer:
            continue
        xl, yl, xh, yh = (float(row[key]) for key in ("xl", "yl", "xh", "yh"))
        vertical = yh - yl >= xh - xl
        span = (yh - yl) if vertical else (xh - xl)
        steps = max(1, int(span))
        for step in range(steps):
            offset = (step + 0.5) * span / steps
            x, y = ((xl + xh) / 2, yl + offset) if vertical else (xl + offset, (yl + yh) / 2)
            regions[(kinds.get(row["net"], "unnamed"), floorplan.region(x, y))] += span / steps
    return regions


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")


def def_regions(path, floorplan, layer, kinds):
    """Drawn wire on the layer by kind and region, from the routed DEF's net segments."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    regions = defaultdict(float)
    units = None
    in_nets = False
    net = None
    routing = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    routing = False
                    continue
                # the pins of a net come before its wires
                if not routing:
                    if not re.search(r"\b(ROUTED|FIXED|COVER)\b", text):
                        continue
                    routing = True
                current, previous, skip = None, None, False
                for x_text, y_text, word in POINT.findall(text):
                    if word:
                        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                            current, previous = None, None
                        elif current is None and re.fullmatch(r"M\d+", word):
                            current = word
                        elif word == "RECT":
                            skip = True
                        continue
                    if skip:
                        skip = False
                        continue
                    x = previous[0] if x_text == "*" else float(x_text) / units
                    y = previous[1] if y_text == "*" else float(y_text) / units
                    if previous and current == layer:
                        length = abs(x - previous[0]) + abs(y - previous[1])
                        if length > 0:
                            where = floorplan.region((x + previous[0]) / 2, (y + previous[1]) / 2)
                            regions[(kinds.get(net, "unnamed"), where)] += length
                    previous = (x, y)
    if units is None or not in_nets:
        raise InputError(f"{path}: no units or no NETS section")
    return regions


def report(layer, name, dump, routed_def):
    dump = Path(dump)
    nets = {row["net"]: row for row in table(dump / "nets.tsv", ["net", "type", "pins", "macro_pins", "unit"])}
    kinds = {net: kind(row) for net, row in nets.items()}
    lengths = route_lengths(dump)
    floorplan = Floorplan(dump)
    global_by = guide_regions(dump, floorplan, layer, kinds)
    detailed_by = def_regions(routed_def, floorplan, layer, kinds)

    # nets that keep, lose or gain the layer, and the layers that take the difference
    moves = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for net, row in nets.items():
        routed_global = lengths["grt"].get(net, {})
        routed = lengths["drt"].get(net, {})
        on_global = routed_global.get(layer, 0) > 0
        on_detailed = routed.get(layer, 0) > 0
        group = {(True, True): "keep", (True, False): "lose", (False, True): "gain", (False, False): None}[
            (on_global, on_detailed)]
        if group is None:
            continue
        counts[(kinds[net], group)] += 1
        for other in LAYERS:
            moves[(kinds[net], group)][("global", other)] += routed_global.get(other, 0)
            moves[(kinds[net], group)][("detailed", other)] += routed.get(other, 0)

    print(f"{name}: {layer} by kind of net and region, global route / detailed route in um")
    print(f"{'kind':10} " + " ".join(f"{region:>22}" for region in REGIONS) + f" {'all':>22}")
    totals = defaultdict(float)
    for net_kind in KINDS:
        cells = []
        for region in REGIONS:
            global_length = global_by[(net_kind, region)]
            detailed_length = detailed_by[(net_kind, region)]
            totals[("global", region)] += global_length
            totals[("detailed", region)] += detailed_length
            cells.append(f"{global_length:10.0f} /{detailed_length:10.0f}")
        all_global = sum(global_by[(net_kind, region)] for region in REGIONS)
        all_detailed = sum(detailed_by[(net_kind, region)] for region in REGIONS)
        cells.append(f"{all_global:10.0f} /{all_detailed:10.0f}")
        print(f"{net_kind:10} " + " ".join(f"{cell:>22}" for cell in cells))
    cells = [f"{totals[('global', region)]:10.0f} /{totals[('detailed', region)]:10.0f}" for region in REGIONS]
    cells.append(f"{sum(totals[('global', r)] for r in REGIONS):10.0f} /"
                 f"{sum(totals[('detailed', r)] for r in REGIONS):10.0f}")
    print(f"{'all':10} " + " ".join(f"{cell:>22}" for cell in cells))

    print(f"{name}: nets that keep, lose or gain {layer}, with their wire by layer, global / detailed in um")
    print(f"{'kind':10} {'nets':>5} {'':5} " + " ".join(f"{other:>15}" for other in LAYERS))
    for net_kind in KINDS:
        for group in ("keep", "lose", "gain"):
            if not counts[(net_kind, group)]:
                continue
            move = moves[(net_kind, group)]
            print(f"{net_kind:10} {counts[(net_kind, group)]:5} {group:5} " +
                  " ".join(f"{move[('global', other)]:7.0f}/{move[('detailed', other)]:<7.0f}" for other in LAYERS))
    print()


def main():
    if len(sys.argv) < 3 or not re.fullmatch(r"M\d+", sys.argv[1]):
        print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
        return 2
    try:
        for argument in sys.argv[2:]:
            name, _, paths = argument.partition("=")
            dump, _, routed_def = paths.partition(":")
            if not name or not dump or not routed_def:
                raise InputError(f"'{argument}' is not NAME=DUMP_DIR:ROUTED_DEF")
            report(sys.argv[1], name, dump, routed_def)
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
