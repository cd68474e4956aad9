#!/usr/bin/env python3
"""A bad input of the layer check: a changed layout with an M1 wire on a net of the change, a V7 via on
another, and one supply wire moved.

usage: bad_layers.py CHANGED.def NET_M1 NET_V7 OUT.def
"""

import re
import sys

changed, net_m1, net_v7, out = sys.argv[1:5]
text = open(changed).read()


def add(text, net, piece):
    match = re.search(rf"^\s*- {re.escape(net)} .*?\+ ROUTED [^\n]*", text, re.M | re.S)
    if not match:
        sys.exit(f"no routed net {net}")
    return text[:match.end()] + f"\n      NEW {piece}" + text[match.end():]


text = add(text, net_m1, "M1 ( 100000 50000 ) ( 100500 50000 )")
text = add(text, net_v7, "M7 ( 100000 50000 ) VIA78")
special = re.search(r"^SPECIALNETS .*?\n.*?\( (\d+) ", text, re.M | re.S)
text = text[:special.start(1)] + str(int(special.group(1)) + 10) + text[special.end(1):]
open(out, "w").write(text)
