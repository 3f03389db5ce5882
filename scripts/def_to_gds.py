# ============================================================================
# def_to_gds.py
# Stream a routed DEF to GDS with the cell layouts
# ============================================================================

# Run by KLayout in batch mode:
#   klayout -zz -rd def_file=D -rd top=T -rd out=O -rd tech=LYT -rd lefs="L.." \
#           -rd cells="G.." [-rd blocks="NAME=GDS .."] [-rd black_boxes="NAME .."] \
#           -r def_to_gds.py
# The layer map is the one in the platform's technology file. The LEF files
# are given with their full paths, so the DEF may lie in any folder; a LEF
# path that KLayout resolves against the DEF's folder loses the vias.
#
# A hardened block comes from its own GDS. Its standard cells are the kit's
# and are shared with the top; every other cell of the block (its vias) is
# copied under the block's name as a prefix, because the top's own vias may
# carry the same names with other shapes. A black box (a macro whose kit
# ships no layout) stays an empty cell.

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
block_files = {}
for item in globals().get("blocks", "").split():
    name, _, path = item.partition("=")
    if not name or not path:
        fail(f"block '{item}' is not NAME=GDS")
    block_files[name] = path
empty_allowed = set(globals().get("black_boxes", "").split())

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

# ---------------------------------------------------------------- hardened blocks
def import_cell(source, source_cell, prefix, mapping):
    """Copy source_cell's shapes and instances into a new cell of layout."""
    target = layout.create_cell(prefix + source_cell.name)
    copy_into(source, source_cell, target, prefix, mapping)
    return target.cell_index()


def copy_into(source, source_cell, target, prefix, mapping):
    for index in source.layer_indexes():
        if not source_cell.shapes(index).is_empty():
            target.shapes(layout.layer(source.get_info(index))).insert(source_cell.shapes(index))
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        if child.name not in mapping:
            kit_cell = layout.cell(child.name)
            if kit_cell is not None and child.name in kit_names:
                mapping[child.name] = kit_cell.cell_index()
            else:
                mapping[child.name] = import_cell(source, child, prefix, mapping)
        array = instance.cell_inst.dup()
        array.cell_index = mapping[child.name]
        target.insert(array)


kit_names = set()
for path in cell_files:
    kit = pya.Layout()
    kit.read(path)
    kit_names.update(cell.name for cell in kit.each_cell())

for name, path in block_files.items():
    block_cell = layout.cell(name)
    if block_cell is None:
        fail(f"the DEF places no block {name}")
    source = pya.Layout()
    source.read(path)
    source_top = source.cell(name)
    if source_top is None:
        fail(f"{path} holds no cell {name}")
    if source.dbu != layout.dbu:
        fail(f"{path} has a database unit of {source.dbu}, the DEF {layout.dbu}")
    copy_into(source, source_top, block_cell, name + "_", {})
    print(f"def_to_gds: {name} from {path}")

# ---------------------------------------------------------------- top only
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name != top and cell.name not in empty_allowed]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
orphans = [cell.name for cell in result.each_cell()
           if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells are not placed under {top}, such as {orphans[0]}")

result.write(out)
print(f"def_to_gds: wrote {out} with {result.cells()} cells")
