#!/usr/bin/env python3
"""Bad input of the equivalence check of a layout made by a functional ECO: the routed netlist with the change's
moves undone, each moved input put back on the net that it left, as the change's log gives them
('eco: INST/PIN at (...) moves from OLD to NEW').

usage: undo_moves.py CHANGE.log ROUTED.v OUT.v
"""

import re
import sys


def main():
    log, netlist, out = sys.argv[1:4]
    moves = re.findall(r"^eco: (\S+)/(\S+) at \([^)]*\) moves from (\S+) to (\S+)$", open(log).read(), re.M)
    if not moves:
        sys.exit(f"FAIL {log} names no moved input")
    text = open(netlist).read()
    for inst, pin, old, new in moves:
        # the instance's port list runs from its name to the closing ");"
        match = re.search(rf"^\s*\S+ {re.escape(inst)} \((.*?)\);", text, re.M | re.S)
        if not match:
            sys.exit(f"FAIL {netlist} has no instance {inst}")
        ports = match.group(1)
        connection = f".{pin}({new})"
        if ports.count(connection) != 1:
            sys.exit(f"FAIL {inst} does not have {connection} once")
        start, end = match.span(1)
        text = text[:start] + ports.replace(connection, f".{pin}({old})") + text[end:]
        print(f"{inst}/{pin} back from {new} to {old}")
    open(out, "w").write(text)


main()
