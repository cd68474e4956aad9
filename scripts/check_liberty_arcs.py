#!/usr/bin/env python3
"""Fail on every combinational arc of a Liberty view from an input to an output, save those from the inputs named.

Usage: check_liberty_arcs.py VIEW.lib [ALLOWED_INPUT..]
"""

import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
COMBINATIONAL = ("combinational", "three_state")


def parse(text):
    """Groups as (kind, names, attributes, children), with the file's top groups under one root."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            names = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (token, names, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
        else:
            raise ValueError(f"unparsed Liberty near token {position}: {' '.join(tokens[position:position + 8])}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def pins(cell):
    """(name, direction, timing groups) of every pin; a bus gives its members, which take its direction, and its own
    arcs under its name."""
    for group in cell[3]:
        kind, names, attributes, children = group
        timing = [child for child in children if child[0] == "timing"]
        if kind == "pin":
            yield names[0], attributes.get("direction"), timing
        elif kind == "bus":
            direction = attributes.get("direction")
            members = [child for child in children if child[0] == "pin"]
            if timing or not members:
                yield names[0], direction, timing
            for member in members:
                yield (member[1][0], member[2].get("direction", direction),
                       [child for child in member[3] if child[0] == "timing"])


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    path = Path(sys.argv[1])
    allowed = set(sys.argv[2:])
    try:
        library = parse(path.read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL {path}: {error}")
        return 1

    cells = [group for top in library[3] for group in top[3] if group[0] == "cell"]
    if len(cells) != 1:
        print(f"FAIL {path}: {len(cells)} cells, where a block's view has one")
        return 1
    cell = cells[0]
    directions = {}
    outputs = []
    for name, direction, timing in pins(cell):
        directions[name] = direction
        if direction == "output":
            outputs.append((name, timing))
    if not outputs or not any(timing for _, timing in outputs):
        print(f"FAIL {path}: no output of {cell[1][0]} has a timing arc")
        return 1

    arcs = {}
    for output, timing in outputs:
        for arc in timing:
            kind = arc[2].get("timing_type", "combinational")
            if not kind.startswith(COMBINATIONAL):
                continue
            for related in arc[2].get("related_pin", "").split():
                arcs.setdefault((related, output), []).append(kind)

    failures = 0
    passed = 0
    for (related, output), kinds in sorted(arcs.items()):
        direction = directions.get(related)
        if direction is None:
            print(f"FAIL {output}: arc from {related}, which the view does not declare")
            failures += 1
        elif direction != "input":
            continue
        elif related in allowed or base(related) in allowed:
            passed += 1
        else:
            print(f"FAIL {related} -> {output}: {', '.join(sorted(set(kinds)))} arc from an input ({len(kinds)} groups)")
            failures += 1

    print(f"{path.name}: {len(outputs)} outputs, {passed} input-to-output pairs from "
          f"{' '.join(sorted(allowed)) or 'no input'} allowed, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
