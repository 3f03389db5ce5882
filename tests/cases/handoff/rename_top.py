#!/usr/bin/env python3
# ============================================================================
# rename_top.py
# GDS copy whose top cell has another name
# ============================================================================

import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
top.name = top.name + "_old"
layout.write(target)
print(f"rename_top: {target} has the top cell {top.name}")
