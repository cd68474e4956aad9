#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, keeping each cell as an instance.

Usage: gds.py TECH.tcl ROUTED.def OUT.gds [BLACK_BOX_MASTER..]
"""

import re
import sys
from pathlib import Path

import klayout.db as db

def_path, gds_path = Path(sys.argv[2]), Path(sys.argv[3])

# macros that the kit ships without a layout, as the block names them; they stay empty cells, which sign-off reads
# as black boxes by their LEF
black_boxes = set(sys.argv[4:])

# the kit's files, as the technology set-up found them
tech_text = Path(sys.argv[1]).read_text()


def tcl_paths(name):
    value = re.search(rf"^set {name} (\[list[^\]]*\]|\S+)", tech_text, re.M).group(1)
    return re.findall(r"/\S+?\.lef", value)


platform = Path(re.search(r"^set tech_platform (\S+)", tech_text, re.M).group(1))
vt_tags = re.search(r"^set tech_vt_tags \{(.*)\}", tech_text, re.M).group(1).split()
lefs = tcl_paths("tech_lef") + tcl_paths("tech_cell_lefs") + tcl_paths("tech_macro_lefs")
cell_gds = [platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds" for tag in vt_tags]
design = re.search(r"^DESIGN (\S+) ;", def_path.read_text(errors="replace")[:4000], re.M).group(1)

# the platform's layer map; its LEF paths are relative to where the flow runs, so every LEF is named here in full,
# or the streamed layout would lose its vias
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(str(def_path), options)
masters = set()
for lef in lefs:
    masters |= set(re.findall(r"^MACRO (\S+)", Path(lef).read_text(), re.M))

# the DEF reader draws each cell from its LEF abstract; those are emptied and the drawn layouts read in their place
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in cell_gds:
    layout.read(str(path))

# only the design's tree is written, so the libraries' unused cells stay out
out = db.Layout()
out.dbu = layout.dbu
top = out.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in out.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.name in masters:
        if cell.name in black_boxes:
            print(f"gds: {cell.name} has no layout in the kit and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed under {design}")
        errors += 1

out.write(str(gds_path))
print(f"gds: {gds_path} with {out.cells()} cells, top {design}")
sys.exit(1 if errors else 0)
