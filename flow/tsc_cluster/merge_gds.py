# ----------------------------------------------------------------------------
# merge_gds.py   Cluster GDS from the DEF and the cells' layouts
# ----------------------------------------------------------------------------

# Run by KLayout in batch mode, with -rd layout_def=, gds=, tech=, lefs=,
# cells= (the kit's cell GDS files and the partition's own) and allow_empty=.

import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# Cells come in as empty ghosts, to be filled from their own layouts; the
# LEF files are named in full, so the DEF may stand in any folder
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
ghosts = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
print(f"merge: {top.name} with {len(ghosts)} cells to fill")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# A cell defined in several files (the partition carries kit cells too) is
# taken from the last file, which is the same layout
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, merge)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in ghosts:
        continue
    if cell.is_ghost_cell() or cell.bbox().empty():
        if allowed and allowed.fullmatch(cell.name):
            continue
        missing.append(cell.name)
if missing:
    print(f"merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# The kit's files bring every cell of the library; those that the design
# does not place stand as top cells of their own and go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print(f"merge: more than one top cell: {' '.join(tops)}")
    sys.exit(1)

layout.write(gds)
print(f"merge: wrote {gds}")
