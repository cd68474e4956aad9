#!/usr/bin/env python3
"""Hold a metal-only change to its layers: the supply grid as it was, and every changed net wired on M2 to M7
with vias V1 to V6 alone.

usage: check_layers.py START.def CHANGED.def
"""

import re
import sys

WIRE_LAYERS = {f"M{index}" for index in range(2, 8)}
VIA_LAYERS = {f"V{index}" for index in range(1, 7)}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL no {name} section")
    return match.group(1)


def nets(text):
    found = {}
    for body in re.findall(r"^\s*- (.*?);\s*$", section(text, "NETS"), re.M | re.S):
        name = body.split()[0]
        routing = body.split("+ ROUTED", 1)
        found[name] = " ".join(routing[1].split()) if len(routing) > 1 else ""
    return found


def shapes(routing):
    """Layers of the wires and vias of one net's routing."""
    wires, vias = set(), set()
    for piece in re.split(r"\bNEW\b", routing):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = piece.count("(") - (2 if "RECT" in piece else 0)
        if points >= 2 or "RECT" in piece:
            wires.add(layer)
        for via in re.findall(r"\)\s+(\w+)", piece):
            if via in ("RECT", "MASK", "TAPER", "STYLE"):
                continue
            numbers = re.match(r"(?i)via_?(\d)_?(\d)", via)
            vias.add(f"V{numbers.group(1)}" if numbers else via)
    return wires, vias


def main():
    start_text = open(sys.argv[1]).read()
    changed_text = open(sys.argv[2]).read()
    failures = []

    if section(start_text, "SPECIALNETS") != section(changed_text, "SPECIALNETS"):
        failures.append("the supply nets' wiring differs from the start")
    else:
        print("pass the supply nets' wiring is the start's")

    start, changed = nets(start_text), nets(changed_text)
    rerouted = sorted(name for name in changed if changed[name] != start.get(name))
    for name in rerouted:
        wires, vias = shapes(changed[name])
        for layer in sorted(wires - WIRE_LAYERS):
            failures.append(f"net {name} has wire on {layer}")
        for layer in sorted(vias - VIA_LAYERS):
            failures.append(f"net {name} has a via {layer}")
    print(f"{len(rerouted)} nets are wired anew: {' '.join(rerouted[:20])}{' ...' if len(rerouted) > 20 else ''}")
    for text in failures:
        print(f"FAIL {text}")
    if failures:
        sys.exit(1)
    print("pass every net wired anew lies on M2 to M7 with vias V1 to V6")


if __name__ == "__main__":
    main()
