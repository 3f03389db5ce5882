# ============================================================================
# def_to_gds.py
# Stream a routed DEF to GDS with the cell layouts
# ============================================================================

# Run by KLayout in batch mode:
#   klayout -zz -rd def_file=D -rd top=T -rd out=O -rd tech=LYT -rd lefs="L.." \
#           -rd cells="G.." -r def_to_gds.py
# The layer map is the one in the platform's technology file. The LEF files
# are given with their full paths, so the DEF may lie in any folder; a LEF
# path that KLayout resolves against the DEF's folder loses the vias.

import sys

import pya


def fail(message):
    print(f"def_to_gds: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- inputs
names = ("def_file", "top", "out", "tech", "lefs", "cells")
missing = [name for name in names if name not in globals()]
if missing:
    fail(f"missing -rd {', '.join(missing)}")
lef_files  = lefs.split()
cell_files = cells.split()

# ---------------------------------------------------------------- DEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF holds no cell {top}")

# The DEF reader makes an empty cell for every standard cell, which the
# cell layouts then fill. Via cells keep what the DEF reader drew.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ---------------------------------------------------------------- cell layouts
for path in cell_files:
    layout.read(path)

# ---------------------------------------------------------------- top only
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name != top]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
orphans = [cell.name for cell in result.each_cell()
           if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells are not placed under {top}, such as {orphans[0]}")

result.write(out)
print(f"def_to_gds: wrote {out} with {result.cells()} cells")
