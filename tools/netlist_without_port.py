#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire: eqcheck compares a netlist without the scan
outputs against a reference written with --remove-port."""

import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"netlist_without_port: {source} has no port {port}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"netlist_without_port: no output declaration of {port}")
open(target, "w").write(text)
