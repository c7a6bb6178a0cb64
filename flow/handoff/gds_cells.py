#!/usr/bin/env python3
"""Fails unless the GDS holds each listed cell with shapes, placed at least as often as listed."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_cells.py GDS CELL_LIST")
    layout = db.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_cells: {sys.argv[1]} has {len(tops)} top cells")
    top = tops[0]

    faults = []
    with open(sys.argv[2]) as listing:
        wanted = [line.split() for line in listing if line.strip() and not line.startswith("#")]
    if not wanted:
        sys.exit(f"gds_cells: {sys.argv[2]} names no cell")
    for name, minimum in wanted:
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"{name} is not in the layout")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        for child in cell.each_child_cell():
            shapes += sum(layout.cell(child).shapes(layer).size() for layer in layout.layer_indexes())
        placements = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        print(f"{name}: {placements} placements in {top.name}, {shapes} shapes")
        if shapes == 0:
            faults.append(f"{name} has no shapes")
        if placements < int(minimum):
            faults.append(f"{name} is placed {placements} times, expected {minimum}")
    for fault in faults:
        print(f"gds_cells: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
