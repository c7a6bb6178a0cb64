#!/usr/bin/env python3
"""Writes drc/window0.gds: a clip of the west window of a 20 x 10 um die."""

import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("part")
top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 20000, 10000))

# two M2 corners, so the clip's window is (1, 1) to (9, 9) um
metal = layout.layer(20, 0)
top.shapes(metal).insert(db.Box(0, 0, 1000, 1000))
top.shapes(metal).insert(db.Box(9000, 9000, 10000, 10000))

layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc", "window0.gds"))
