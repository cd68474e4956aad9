#!/usr/bin/env python3
"""A bad input of the floorplan check's spare rules: a changed layout in which a spare in use has been moved off
its fixed place, and a further spare has been put in use.

usage: spares_in_use.py CHANGED.def MOVED_SPARE NET NEW_SPARE OUT.def
"""

import re
import sys

changed, moved, net, taken, out = sys.argv[1:6]
text = open(changed).read()
component = re.search(rf"^(\s*- {re.escape(moved)} \S+ \+ )FIXED \( (\d+) (\d+) \)", text, re.M)
if not component:
    sys.exit(f"no fixed spare {moved}")
text = (text[:component.start()] + f"{component.group(1)}PLACED ( {int(component.group(2)) + 216} {component.group(3)} )"
        + text[component.end():])
connection = re.search(rf"^\s*- {re.escape(net)} ", text, re.M)
if not connection:
    sys.exit(f"no net {net}")
text = text[:connection.end()] + f"( {taken} Y ) " + text[connection.end():]
open(out, "w").write(text)
