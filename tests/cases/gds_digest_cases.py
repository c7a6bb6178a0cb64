#!/usr/bin/env python3
"""Writes the GDS cases of make gds-digest-test into the folder given."""

import os
import sys
import time

import klayout.db as db


def write(path, shift):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("case")
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000 + shift, 500))
    layout.write(path)


folder = sys.argv[1]
write(os.path.join(folder, "same.gds"), 0)
time.sleep(1.1)
write(os.path.join(folder, "same_later.gds"), 0)
write(os.path.join(folder, "moved.gds"), 1)
data = open(os.path.join(folder, "same.gds"), "rb").read()
open(os.path.join(folder, "cut.gds"), "wb").write(data[:-6])
