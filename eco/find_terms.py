#!/usr/bin/env python3
"""Nets of a netlist that carry given functions of its registers.

usage: find_terms.py NETLIST TERMS.py OUT.tcl LIBERTY...
"""

import gzip
import importlib.util
import random
import re
import sys

STATES = 8192


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\n\s*cell \((\w+)\) \{", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = list(re.finditer(r"\n\s*pin \((\w+)\) \{", body))
            outputs = {}
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                section = body[pin.end():stop]
                direction = re.search(r"direction : (\w+);", section)
                function = re.search(r'function : "([^"]+)";', section)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            functions[cell.group(1)] = outputs
    return functions


def read_netlist(path, functions):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net and pin in functions.get(cell, {}):
                drivers[net] = (name, pin)
    return instances, drivers


def main():
    netlist, terms_path, out_path = sys.argv[1:4]
    functions = liberty_functions(sys.argv[4:])
    instances, drivers = read_netlist(netlist, functions)
    spec = importlib.util.spec_from_file_location("terms", terms_path)
    terms = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(terms)

    ones = (1 << STATES) - 1
    generator = random.Random(1)
    registers = {}
    for name, (cell, pins) in instances.items():
        if "QN" in pins and functions.get(cell, {}).get("QN") in ("IQN",):
            registers[name.lstrip("\\").split("$")[0]] = pins["QN"]
    value = {}

    # every net is simulated on random register states; a register is the complement of its flop's QN, and a
    # sampled bus takes one of its listed values in half of the states, so that its decodes are reached
    for bus, (width, choices) in terms.SAMPLES.items():
        bits = [0] * width
        for state in range(STATES):
            word = generator.choice(choices) if generator.random() < 0.5 else generator.getrandbits(width)
            for bit in range(width):
                if (word >> bit) & 1:
                    bits[bit] |= 1 << state
        for bit in range(width):
            name = f"{bus}[{bit}]"
            if name not in registers:
                sys.exit(f"find_terms: no register {name}")
            value[registers[name]] = ones ^ bits[bit]

    def reg(name):
        if name not in registers:
            sys.exit(f"find_terms: no register {name}")
        net = registers[name]
        if net not in value:
            value[net] = generator.getrandbits(STATES)
        return ones ^ value[net]

    sys.setrecursionlimit(200000)

    def evaluate(net):
        if net in value:
            return value[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return ones
        driver = drivers.get(net)
        function = None
        if driver:
            cell, pins = instances[driver[0]]
            function = functions.get(cell, {}).get(driver[1])
        names = re.findall(r"[A-Za-z_]\w*", function or "")
        if function is None or any(name not in pins for name in names):
            value[net] = generator.getrandbits(STATES)
            return value[net]
        if function.strip() in ("0", "1"):
            value[net] = ones if function.strip() == "1" else 0
            return value[net]
        inputs = {name: evaluate(pins[name]) for name in names}
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        value[net] = eval(expression, {}, inputs) & ones
        return value[net]

    targets = terms.terms(reg, ones)
    for net in drivers:
        evaluate(net)
    by_value = {}
    for net in drivers:
        by_value.setdefault(value[net], []).append(net)

    lines = ["set eco_terms [dict create]"]
    missing = []
    for term, function in targets.items():
        nets = sorted(by_value.get(function, []))
        if not nets:
            missing.append(term)
        print(f"term {term}: {len(nets)} nets {' '.join(nets[:6])}")
        braced = " ".join("{" + net + "}" for net in nets)
        lines.append(f"dict set eco_terms {term} [list {braced}]")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if missing:
        sys.exit(f"find_terms: no net carries {' '.join(missing)}")


if __name__ == "__main__":
    main()
