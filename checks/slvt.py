#!/usr/bin/env python3
"""SLVT share of the cells at each level and over the whole design."""

import argparse
import os
import re

import figures
import layout

LIMIT_PCT = 28.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER"))
    parser.add_argument("--top", default="lrb_top")
    parser.add_argument("--block", default="lrb_lane")
    parser.add_argument("--copies", type=int, default=8, help="instances of the block in the top")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--cells", action="append", default=[], metavar="LEVEL=TABLE",
                        help="a cell table to read instead of the level's latest layout")
    args = parser.parse_args()

    faults = []
    notes = []
    values = []
    counts = {}
    given = dict(entry.split("=", 1) for entry in args.cells)
    for level in (args.block, args.top):
        name = level.removeprefix("lrb_")
        try:
            if level in given:
                stage, table = "given", given[level]
            else:
                stage, prefix = layout.export(args.build, level, os.path.join(args.build, "checks", "export"), args.timer)
                table = prefix + ".cells.txt"
            _, masters = layout.read_cells(table)
        except (RuntimeError, ValueError, OSError) as error:
            faults.append(str(error))
            values.append((f"{name}_slvt_pct", "unmeasured"))
            continue

        # Logic cells only: fill and taps carry no flavour that leaks.
        slvt = 0
        cells = 0
        for master, kind, count, _ in masters:
            if kind != "logic":
                continue
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not flavour:
                faults.append(f"{level}: cell {master} has no threshold flavour")
                continue
            cells += count
            if flavour.group(1) == "SL":
                slvt += count
        if cells == 0:
            faults.append(f"{level}: no logic cells in {stage}")
            values.append((f"{name}_slvt_pct", "unmeasured"))
            continue
        share = 100.0 * slvt / cells
        counts[level] = (slvt, cells)
        if stage not in ("6_final", "given"):
            notes.append(f"{level} counted on {stage}, since the final layout does not exist yet")
        values += [(f"{name}_slvt_stage", stage), (f"{name}_slvt_cells", slvt),
                   (f"{name}_logic_cells", cells), (f"{name}_slvt_pct", f"{share:.1f}")]
        if share > args.limit:
            faults.append(f"{level}: SLVT share {share:.1f}% is over {args.limit:.0f}%")

    # whole design: the top's own cells and every copy of the block
    if len(counts) == 2:
        slvt = counts[args.top][0] + args.copies * counts[args.block][0]
        cells = counts[args.top][1] + args.copies * counts[args.block][1]
        share = 100.0 * slvt / cells
        values += [("design_slvt_cells", slvt), ("design_logic_cells", cells), ("design_slvt_pct", f"{share:.1f}")]
        if share > args.limit:
            faults.append(f"whole design: SLVT share {share:.1f}% is over {args.limit:.0f}%")
    else:
        values.append(("design_slvt_pct", "unmeasured"))
        faults.append("whole design: a level could not be counted")
    values.append(("slvt_limit_pct", f"{args.limit:.1f}"))
    figures.finish(args.figures, "slvt", values, faults, notes)


if __name__ == "__main__":
    main()
