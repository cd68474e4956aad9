#!/usr/bin/env python3
"""Layer RC of the global-route estimate against OpenRCX on the routed block.

Usage:
  layer_rc.py fit KIT_RC.tcl TABLE.tsv SOURCE RCX_DIR ROUTE_DIR [RCX_DIR ROUTE_DIR ..]
  layer_rc.py compare RCX_DIR ROUTE_DIR RC.tcl REPORT
"""

import collections
import csv
import math
import re
import sys
from pathlib import Path

METALS = [f"M{index}" for index in range(1, 10)]
VIAS = [f"V{index}" for index in range(1, 9)]
FIT_METALS = METALS[1:7]
# nets shorter than this are left out of the placement wire values
PLACEMENT_NET_UM = 20.0
CAP_LIMIT = 0.05
SLACK_LIMIT_PS = 25.0
ENDPOINTS = 500


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_rcx(rc_dir):
    path = Path(rc_dir) / "rcx_layers.tsv"
    if not path.is_file():
        raise Unreadable(f"no extraction table {path}")
    layers = collections.defaultdict(dict)
    kinds, macros = {}, {}
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            try:
                net = plain(row["net"])
                layers[net][row["layer"]] = (float(row["length_um"]), int(row["vias"]),
                                             float(row["res_ohm"]), float(row["cap_ff"]))
                kinds[net] = row["kind"]
                macros[net] = row["macro"] == "1"
            except (KeyError, TypeError, ValueError):
                raise Unreadable(f"{path}: unreadable row {row}")
    if not layers:
        raise Unreadable(f"{path} holds no net")
    for net, entries in layers.items():
        if "total" not in entries:
            raise Unreadable(f"{path}: {net} has no total")
        total = entries["total"][3]
        attributed = sum(value[3] for layer, value in entries.items() if layer != "total")
        if abs(attributed - total) > 1e-3 + 1e-3 * total:
            raise Unreadable(f"{path}: {net} has {attributed:.4f} fF on its layers against {total:.4f} fF in all")
    return layers, kinds, macros


def read_spef(path):
    """Total wire capacitance (fF) and summed resistance (ohm) of each net."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no SPEF {path}")
    names, nets = {}, {}
    state, net = None, None
    with open(path) as text:
        for line in text:
            if line.startswith("*NAME_MAP"):
                state = "map"
                continue
            if state == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = plain(words[1])
                    continue
                if not words:
                    continue
                state = None
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], plain(words[1]))
                nets[net] = [float(words[2]) * 1000.0, 0.0]
                state = "net"
            elif line.startswith("*RES"):
                state = "res"
            elif line.startswith("*END"):
                state = None
            elif state == "res" and line.strip():
                words = line.split()
                if len(words) != 4:
                    raise Unreadable(f"{path}: unreadable resistor '{line.strip()}'")
                nets[net][1] += float(words[3])
    if not nets:
        raise Unreadable(f"{path} holds no net")
    return nets


def read_groute(rc_dir):
    """Length (um) of each net's global route on each metal, and its vias on the via layer above."""
    lengths, vias = {}, {}
    for metal in METALS:
        nets = read_spef(Path(rc_dir) / f"groute_{metal}_SS.spef")
        lengths[metal] = {net: values[0] for net, values in nets.items()}
        # unit resistance on the via layer, 0 on metal; the estimate adds a milliohm to each empty resistor
        if metal != METALS[-1]:
            vias["V" + metal[1:]] = {net: round(values[1] / 1000.0) for net, values in nets.items()}
    return lengths, vias


def read_rc_tcl(path, values=None):
    """set_layer_rc and set_wire_rc values of an rc file, following its source lines."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no RC file {path}")
    values = {} if values is None else values
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "source" and len(words) == 2:
            read_rc_tcl(words[1], values)
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise Unreadable(f"{path}:{number}: unexpected '{line.strip()}'")
        options = {}
        index = 1
        while index < len(words):
            if words[index] in ("-signal", "-clock"):
                options[words[index][1:]] = True
                index += 1
            elif index + 1 < len(words):
                options[words[index][1:]] = words[index + 1]
                index += 2
            else:
                raise Unreadable(f"{path}:{number}: unreadable '{line.strip()}'")
        try:
            if words[0] == "set_wire_rc":
                for kind in ("signal", "clock"):
                    if options.get(kind) or not (options.get("signal") or options.get("clock")):
                        values[kind] = (float(options["resistance"]), float(options["capacitance"]))
            elif "via" in options:
                values[options["via"]] = (float(options["resistance"]), 0.0)
            else:
                values[options["layer"]] = (float(options["resistance"]), float(options["capacitance"]))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}:{number}: unreadable '{line.strip()}'")
    return values


def extracted(layers, net, layer):
    return layers[net].get(layer, (0.0, 0, 0.0, 0.0))


def fit(kit_path, table_path, source, *runs):
    # the nets of several routed builds are pooled, each under the number of its build
    if not runs or len(runs) % 2:
        raise Unreadable("the fit takes pairs of extraction and global-route folders")
    layers, kinds, macros = {}, {}, {}
    lengths = {metal: {} for metal in METALS}
    placed = {}
    for number in range(len(runs) // 2):
        run_layers, run_kinds, run_macros = read_rcx(runs[2 * number])
        run_lengths, run_vias = read_groute(runs[2 * number + 1])
        run_placed = read_spef(Path(runs[2 * number + 1]) / "place_length_SS.spef")
        placed.update({f"{number}:{net}": values[0] for net, values in run_placed.items()})
        for net in run_layers:
            if net not in run_lengths["M2"]:
                raise Unreadable(f"{net} of {runs[2 * number]} has no global route")
            key = f"{number}:{net}"
            layers[key] = run_layers[net]
            kinds[key] = run_kinds[net]
            macros[key] = run_macros[net]
            for metal in METALS:
                lengths[metal][key] = run_lengths[metal].get(net, 0.0)
    kit = read_rc_tcl(kit_path)

    # capacitance over every routed signal and clock net, as the correlation check judges the layer; resistance
    # without the nets on macro pins, whose pin shapes are far from a routed wire. The macro nets carry a third of
    # M7's capacitance on a sixth of its global-route length (r24), so a fit without them fell short on M7
    every_net = sorted(layers)
    nets = sorted(net for net in layers if not macros[net])
    rows = []
    fitted = {}
    for metal in METALS:
        route = sum(lengths[metal][net] for net in every_net)
        cap = sum(extracted(layers, net, metal)[3] for net in every_net)
        res = sum(extracted(layers, net, metal)[2] for net in nets)
        kit_res, kit_cap = kit[metal] if metal in kit else (None, None)
        if metal not in FIT_METALS or route <= 0 or cap <= 0:
            if kit_res is None:
                continue
            fitted[metal] = (kit_res, kit_cap)
            rows.append((metal, kit_res, kit_res, kit_cap, kit_cap, "-", 0))
            continue
        # capacitance over the global-route length, which the estimate multiplies; resistance over the detailed
        # length, so that it stays the layer's own: the router picks layers by their resistance, and a resistance
        # that carries the shift of wire between global and detailed routing drives that shift further
        detailed = sum(extracted(layers, net, metal)[0] for net in nets)
        cap_um = cap / route
        res_um = res / detailed / 1000.0
        fitted[metal] = (res_um, cap_um)

        # per-net spread: each net's estimate on this layer against its extracted capacitance there, weighted by
        # the larger of the two
        square, weight, samples = 0.0, 0.0, 0
        for net in every_net:
            actual = extracted(layers, net, metal)[3]
            estimate = cap_um * lengths[metal][net]
            larger = max(actual, estimate)
            if larger > 0:
                square += larger * ((estimate - actual) / larger) ** 2
                weight += larger
                samples += 1
        rows.append((metal, kit_res, res_um, kit_cap, cap_um, math.sqrt(square / weight), samples))

    for via in VIAS:
        kit_res = kit[via][0] if via in kit else None
        per_via = [extracted(layers, net, via)[2] / extracted(layers, net, via)[1]
                   for net in nets if extracted(layers, net, via)[1] > 0]
        count = sum(extracted(layers, net, via)[1] for net in nets)
        if not count:
            if kit_res is None:
                continue
            fitted[via] = (kit_res, 0.0)
            rows.append((via, kit_res, kit_res, "-", "-", "-", 0))
            continue
        res = sum(extracted(layers, net, via)[2] for net in nets) / count / 1000.0
        fitted[via] = (res, 0.0)
        mean = sum(per_via) / len(per_via)
        spread = math.sqrt(sum((value - mean) ** 2 for value in per_via) / len(per_via)) / mean
        rows.append((via, kit_res, res, "-", "-", spread, count))

    # wire values for placement estimates, over the nets long enough for their wire to count in a path: what the
    # global-route estimate gives them on the fitted layers, over the length that the placement estimate gives
    # them. Short nets lie on M2 and M3 and the long ones reach M5 to M7, whose capacitance per micron is higher,
    # and the global route runs longer than the placement's trees, so over every net the placement estimate gave
    # the long nets 12% to 17% less capacitance than the global route (r48)
    for kind in ("signal", "clock"):
        members = [net for net in nets if kinds[net] == kind and net in placed
                   and sum(lengths[metal][net] for metal in FIT_METALS) >= PLACEMENT_NET_UM]
        if not members:
            raise Unreadable(f"no {kind} net of {PLACEMENT_NET_UM:g} um or more with a placement length")
        placed_um = sum(placed[net] for net in members)
        res_um = sum(fitted[metal][0] * lengths[metal][net] for metal in FIT_METALS for net in members) / placed_um
        cap_um = sum(fitted[metal][1] * lengths[metal][net] for metal in FIT_METALS for net in members) / placed_um
        square, weight = 0.0, 0.0
        for net in members:
            actual = extracted(layers, net, "total")[3]
            estimate = cap_um * placed[net]
            if actual > 0:
                square += actual * ((estimate - actual) / actual) ** 2
                weight += actual
        kit_res, kit_cap = kit[kind]
        rows.append((kind, kit_res, res_um, kit_cap, cap_um, math.sqrt(square / weight), len(members)))

    def cell(value, form):
        return value if isinstance(value, str) else form.format(value)

    with open(table_path, "w") as out:
        out.write(f"# generated by make layer-rc from {source}; do not edit\n")
        out.write("# resistance in kohm/um (kohm a via), capacitance in fF/um, as set_layer_rc takes them; fitted\n"
                  "# values are OpenRCX ground plus coupling capacitance over global-route length, and resistance over\n"
                  "# detailed length (vias: over the extracted vias); fit error is the per-net relative RMS error of\n"
                  "# the capacitance estimate (vias: relative spread of the resistance); samples are nets, or vias\n")
        out.write("layer\tkit_res\tfit_res\tkit_cap\tfit_cap\tfit_error\tsamples\n")
        for layer, kit_res, res, kit_cap, cap, error, samples in rows:
            out.write("\t".join([layer, cell(kit_res, "{:.5E}"), cell(res, "{:.5E}"), cell(kit_cap, "{:.5E}"),
                                 cell(cap, "{:.5E}"), cell(error, "{:.3f}"), str(samples)]) + "\n")
    for row in rows:
        print("\t".join(str(cell(value, "{:.4g}")) for value in row))


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(share * len(ordered))) - 1)]


def read_slacks(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no endpoint slacks {path}")
    slacks = {}
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            try:
                slacks[row["endpoint"]] = float(row["slack_ps"])
            except (KeyError, TypeError, ValueError):
                raise Unreadable(f"{path}: unreadable row {row}")
    if not slacks:
        raise Unreadable(f"{path} holds no endpoint")
    return slacks


def compare(rcx_dir, route_dir, rc_path, report_path):
    failures = []
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def fail(text):
        failures.append(text)
        say(f"FAIL {text}")

    layers, kinds, macros = read_rcx(rcx_dir)
    lengths, via_counts = read_groute(route_dir)
    values = read_rc_tcl(rc_path)
    estimate = read_spef(Path(route_dir) / "estimate_SS.spef")
    nets = sorted(layers)
    for net in nets:
        if net not in lengths["M2"] or net not in estimate:
            raise Unreadable(f"{net} has no global route")
    say(f"rc: {rc_path}")
    say(f"nets: {len(nets)} routed signal and clock nets")

    # the breakdown by layer must add up to what the estimate gave each net
    broken_down = sum(values[metal][1] * lengths[metal][net] for metal in METALS if metal in values for net in nets)
    estimated = sum(estimate[net][0] for net in nets)
    say(f"estimate: {estimated:.1f} fF in all, {broken_down:.1f} fF by layer")
    if abs(broken_down - estimated) > 0.005 * estimated:
        fail(f"the layers' lengths times their capacitance ({broken_down:.1f} fF) do not give the estimate "
             f"({estimated:.1f} fF)")

    # wire capacitance of each layer, the estimate's against OpenRCX's
    say("layer  route_um  estimate_fF  openrcx_fF  error")
    all_estimate, all_extracted = 0.0, 0.0
    for metal in METALS:
        route = sum(lengths[metal][net] for net in nets)
        actual = sum(extracted(layers, net, metal)[3] for net in nets)
        if metal not in values:
            if route > 0 or actual > 0:
                fail(f"{metal} carries wire but {rc_path} sets no value for it")
            continue
        guess = values[metal][1] * route
        all_estimate += guess
        all_extracted += actual
        if guess == 0 and actual == 0:
            continue
        if actual == 0:
            fail(f"{metal}: the estimate gives {guess:.1f} fF where OpenRCX finds no wire")
            continue
        error = guess / actual - 1.0
        say(f"{metal:<6} {route:9.0f} {guess:12.1f} {actual:11.1f} {100 * error:+6.1f}%")
        if abs(error) > CAP_LIMIT:
            fail(f"{metal} estimate {100 * error:+.1f}% from OpenRCX, beyond {100 * CAP_LIMIT:.0f}%")
    say(f"{'all':<6} {'':9} {all_estimate:12.1f} {all_extracted:11.1f} {100 * (all_estimate / all_extracted - 1):+6.1f}%")

    # drivers left on estimates after the SPEF was read must drive nets without routed metal
    annotation = Path(route_dir) / "annotation.txt"
    if not annotation.is_file():
        raise Unreadable(f"no annotation list {annotation}")
    counts, wired = {}, []
    for line in annotation.read_text().splitlines():
        words = line.split("\t")
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif len(words) == 3 and words[0] == "driver" and words[2] in ("0", "1"):
            if words[2] == "1":
                wired.append(words[1])
        else:
            raise Unreadable(f"{annotation}: unreadable line '{line}'")
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise Unreadable(f"{annotation} lacks the driver counts")
    say(f"spef: {counts['unannotated']} drivers unannotated, all on nets without metal but {len(wired)}; "
        f"{counts['partially unannotated']} partially")
    if wired or counts["partially unannotated"]:
        fail(f"the extracted SPEF misses {len(wired)} routed nets and {counts['partially unannotated']} in part")

    # setup slack of the endpoints that are worst on extracted wires
    late = read_slacks(Path(route_dir) / "endpoints_estimate.tsv")
    actual = read_slacks(Path(route_dir) / "endpoints_openrcx.tsv")
    worst = sorted(actual, key=lambda name: actual[name])[:ENDPOINTS]
    if len(worst) < ENDPOINTS:
        fail(f"only {len(worst)} endpoints on extracted wires")
    missing = [name for name in worst if name not in late]
    if missing:
        fail(f"{len(missing)} endpoints lack an estimated slack, such as {missing[0]}")
    differences = [late[name] - actual[name] for name in worst if name in late]
    if differences:
        spread = [abs(value) for value in differences]
        biggest = max(worst, key=lambda name: abs(late.get(name, 0.0) - actual[name]))
        say(f"slack: {len(differences)} worst endpoints, extracted {actual[worst[0]]:.1f} to {actual[worst[-1]]:.1f} ps")
        say(f"slack: estimate minus extraction mean {sum(differences) / len(differences):+.1f} ps, "
            f"|difference| median {percentile(spread, 0.5):.1f}, 90% {percentile(spread, 0.9):.1f}, "
            f"99% {percentile(spread, 0.99):.1f}, worst {max(spread):.1f} ps at {biggest}")
        if max(spread) > SLACK_LIMIT_PS:
            fail(f"{sum(value > SLACK_LIMIT_PS for value in spread)} endpoints differ by more than "
                 f"{SLACK_LIMIT_PS:.0f} ps, worst {max(spread):.1f} ps")
    say("PASS" if not failures else f"FAIL {len(failures)} targets missed")
    Path(report_path).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


def main():
    try:
        if len(sys.argv) >= 7 and sys.argv[1] == "fit":
            fit(*sys.argv[2:])
            return 0
        if len(sys.argv) == 6 and sys.argv[1] == "compare":
            return compare(*sys.argv[2:])
    except Unreadable as problem:
        print(f"FAIL {problem}")
        if sys.argv[1] == "compare":
            Path(sys.argv[5]).write_text(f"FAIL {problem}\n")
        return 1
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
