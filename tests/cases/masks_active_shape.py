#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# masks_active_shape.py -- layout with one shape added on Active
# ------------------------------------------------------------------------------
"""Writes a copy of a GDS with a 1 um square added on Active (11/0) in its
top cell, a change that a metal-only ECO must never make."""

import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
active = layout.layer(11, 0)
top.shapes(active).insert(kdb.Box(0, 0, int(1 / layout.dbu), int(1 / layout.dbu)))
layout.write(target)
print(f"{target}: one square on Active added to {top.name}")
