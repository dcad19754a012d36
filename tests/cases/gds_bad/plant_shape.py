#!/usr/bin/env python3
"""Copies a GDS with one box added on M6 (60/0) in its top cell."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.bbox()
layer = layout.layer(60, 0)
top.shapes(layer).insert(db.Box(box.left + 1000, box.bottom + 1000, box.left + 1100, box.bottom + 1024))
layout.write(sys.argv[2])
