# ----------------------------------------------------------------------------
# gds.py   Final GDS from the DEF and the cells' layouts
# ----------------------------------------------------------------------------

# Run by KLayout in batch mode (klayout -zz -r flow/gds.py), with the inputs
# given as -rd variables: design, output, tech, lefs, cells and allow_empty.

import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# The LEF files are named by absolute path, so the technology file's own
# list, which counts from the DEF's folder, plays no part
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

library = pya.Layout()
for path in cells.split():
    library.read(path)

empty = re.compile(allow_empty)
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    # The DEF reader draws each via as a cell of its own, named VIA_*
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        if empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout, its LEF pins stand")
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    for name in missing:
        print(f"gds: no layout for {name}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Cells of the library that the design does not use are dropped
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

layout.write(output)
print(f"gds: {replaced} cells from their layouts, top {top.name}, written to {output}")
