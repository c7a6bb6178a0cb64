#!/usr/bin/env python3
"""Lane utilization on its latest layout against the 52% target."""

import argparse
import os

import figures
import layout

TARGET_PCT = 52.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", default="lrb_lane")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER"))
    parser.add_argument("--cells", help="a cell table to read instead of the level's latest layout")
    args = parser.parse_args()

    name = args.level.removeprefix("lrb_")
    faults = []
    notes = []
    values = []
    try:
        if args.cells:
            stage, table = "given", args.cells
        else:
            stage, prefix = layout.export(args.build, args.level, os.path.join(args.build, "checks", "export"), args.timer)
            table = prefix + ".cells.txt"
        core_area, masters = layout.read_cells(table)

        # Cell area counts buffers, the clock tree and taps, and leaves out fill.
        cell_area = sum(count * area for _, kind, count, area in masters if kind in ("logic", "tap"))
        macro_area = sum(count * area for _, kind, count, area in masters if kind == "macro")
        free_area = core_area - macro_area
        if cell_area <= 0 or free_area <= 0:
            raise ValueError(f"no cell area ({cell_area:.1f} um2) or no free core area ({free_area:.1f} um2)")
        utilization = 100.0 * cell_area / free_area

        if stage not in ("6_final", "given"):
            notes.append(f"measured on {stage}, since the final layout does not exist yet")
        if utilization > TARGET_PCT:
            faults.append(f"utilization {utilization:.1f}% is {utilization - TARGET_PCT:.1f} points over the {TARGET_PCT:.0f}% target")
        else:
            notes.append(f"utilization {utilization:.1f}% is {TARGET_PCT - utilization:.1f} points under the {TARGET_PCT:.0f}% target")
        values = [
            (f"{name}_utilization_stage", stage),
            (f"{name}_cell_area_um2", f"{cell_area:.1f}"),
            (f"{name}_free_core_area_um2", f"{free_area:.1f}"),
            (f"{name}_utilization_pct", f"{utilization:.1f}"),
            (f"{name}_utilization_target_pct", f"{TARGET_PCT:.1f}"),
            (f"{name}_utilization_from_target_pct", f"{utilization - TARGET_PCT:+.1f}"),
        ]
    except (RuntimeError, ValueError, OSError) as error:
        faults.append(str(error))
        values = [(f"{name}_utilization_pct", "unmeasured")]
    figures.finish(args.figures, "utilization", values, faults, notes)


if __name__ == "__main__":
    main()
