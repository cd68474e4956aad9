#!/usr/bin/env python3
"""The top cell of a GDS: written under another name, or held to a name.

Usage: gds_cell.py IN.gds CELL [OUT.gds]
"""

import sys

import klayout.db as db

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__.strip())
source, cell = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
tops = [top.name for top in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"gds_cell: FAIL {source} has {len(tops)} top cells: {' '.join(tops)}")

if len(sys.argv) == 3:
    if tops[0] != cell:
        sys.exit(f"gds_cell: FAIL the top cell of {source} is {tops[0]}, not {cell}")
    print(f"read: {source} has the top cell {cell}")
    sys.exit(0)

if cell in (other.name for other in layout.each_cell()):
    sys.exit(f"gds_cell: FAIL {source} already holds a cell {cell}")
layout.top_cell().name = cell
layout.write(sys.argv[3])
print(f"gds_cell: {sys.argv[3]} with the top cell {cell} ({tops[0]} in {source})")
