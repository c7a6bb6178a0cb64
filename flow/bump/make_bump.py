#!/usr/bin/env python3
"""Write the bump landing pad cells (LEF and GDS), one for each supply net."""

import argparse
import os

import klayout.db as kdb

# The deck allows M9 shapes of at most 2 um width, and 1 um spacing between
# wide edges, so the pad is drawn as six 1.6 um bars on a 2.64 um pitch
# (33 M9 tracks) instead of one solid square.
BAR_WIDTH = 1.6
BAR_PITCH = 2.64
BARS = 6
SIZE = BAR_PITCH * (BARS - 1) + BAR_WIDTH

# GDS layers of the kit
M9 = (90, 0)
M9_PIN = (90, 251)
M9_LABEL = (90, 2)
BOUNDARY = (100, 0)

NETS = {"VDD": "POWER", "VSS": "GROUND"}


def bars():
    return [(index * BAR_PITCH, 0.0, index * BAR_PITCH + BAR_WIDTH, SIZE) for index in range(BARS)]


def cell_name(net):
    return f"lrb_bump_{net.lower()}"


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    for net, use in NETS.items():
        name = cell_name(net)
        lines += [
            f"MACRO {name}",
            "  CLASS COVER BUMP ;",
            "  ORIGIN 0 0 ;",
            f"  FOREIGN {name} 0 0 ;",
            f"  SIZE {SIZE:.3f} BY {SIZE:.3f} ;",
            "  SYMMETRY X Y ;",
            f"  PIN {net}",
            "    DIRECTION INOUT ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M9 ;",
        ]
        lines += [f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in bars()]
        lines += ["    END", f"  END {net}", f"END {name}", ""]
    lines.append("END LIBRARY")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_gds(path):
    # The merge reads every GDS into the layout of the platform's cells
    # without scaling, so the pads take the same 0.25 nm unit.
    layout = kdb.Layout()
    layout.dbu = 0.00025
    layers = {key: layout.layer(*key) for key in (M9, M9_PIN, M9_LABEL, BOUNDARY)}
    for net in NETS:
        cell = layout.create_cell(cell_name(net))
        for x0, y0, x1, y1 in bars():
            box = kdb.DBox(x0, y0, x1, y1)
            cell.shapes(layers[M9]).insert(box)
            cell.shapes(layers[M9_PIN]).insert(box)
        cell.shapes(layers[M9_LABEL]).insert(kdb.DText(net, kdb.DTrans(BAR_WIDTH / 2, SIZE / 2)))
        cell.shapes(layers[BOUNDARY]).insert(kdb.DBox(0, 0, SIZE, SIZE))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/views", help="folder for lrb_bump.lef and lrb_bump.gds")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_lef(os.path.join(args.out, "lrb_bump.lef"))
    write_gds(os.path.join(args.out, "lrb_bump.gds"))


if __name__ == "__main__":
    main()
