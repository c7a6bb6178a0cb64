#!/usr/bin/env python3
"""Windows of the die covered by one or more sampled DRC runs of one level."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# ASAP7 GDS layers drawn by the router (M2 to M9, V1 to V9) and the die area
ROUTED_LAYERS = {20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}
DIE_LAYER = 235
WINDOW_UM = 10.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(message):
    sys.exit(f"drc_windows: {message}")


def read_run(folder):
    folder = os.path.normpath(folder)
    if os.path.basename(folder) == "drc":
        folder = os.path.dirname(folder)
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{folder} has no report.json, so the run did not finish")
    with open(report_path) as report_file:
        report = json.load(report_file)
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{report_path} has no drc check")

    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    notes = [match for match in notes if match]
    if len(notes) != 1:
        fail(f"{report_path} does not say how many windows the deck ran on")
    drawn, total = int(notes[0].group(1)), int(notes[0].group(2))

    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not clips:
        fail(f"{folder}/drc holds no window*.gds")
    if len(clips) != drawn:
        fail(f"{folder}/drc holds {len(clips)} windows, but the report says {drawn}")

    figures = {name: drc.get("figures", {}).get(name, {}).get("value")
               for name in ("drc_violations", "drc_stock_markers")}
    return {"folder": folder, "status": drc.get("status"), "seconds": drc.get("seconds"),
            "total": total, "clips": sorted(clips), "figures": figures}


# A clip keeps the die area and every shape that touches its window whole, and
# the cells there with all their shapes, so its top cell spans the whole die.
# The window is taken instead as the smallest box that meets every routed
# shape of the clip, which lies within the window and its halo.
def window_extent(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]

    die = None
    left = bottom = math.inf
    right = top_edge = -math.inf
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == DIE_LAYER:
            die = db.Region(top.begin_shapes_rec(index)).bbox()
            continue
        if info.layer not in ROUTED_LAYERS or info.datatype != 0:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            left = min(left, box.right)
            right = max(right, box.left)
            bottom = min(bottom, box.top)
            top_edge = max(top_edge, box.bottom)
            shapes.next()

    if die is None or die.empty():
        fail(f"{path} has no die area on layer {DIE_LAYER}")
    if left > right or bottom > top_edge:
        fail(f"{path} has too few routed shapes to place its window")
    unit = layout.dbu
    extent = tuple(round(value * unit, 2) for value in (left, bottom, right, top_edge))
    die_um = tuple(round(value * unit, 3) for value in (die.left, die.bottom, die.right, die.top))
    return extent, die_um


def tile_of(extent, die, columns, rows):
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    if extent[2] - extent[0] < pitch_x / 2 or extent[3] - extent[1] < pitch_y / 2:
        fail(f"window {extent} is less than half a tile ({pitch_x:.3f} x {pitch_y:.3f} um)")
    column = int(((extent[0] + extent[2]) / 2 - die[0]) // pitch_x)
    row = int(((extent[1] + extent[3]) / 2 - die[1]) // pitch_y)
    return min(max(column, 0), columns - 1), min(max(row, 0), rows - 1)


def tile_box(tile, die, columns, rows):
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    column, row = tile
    return (round(die[0] + column * pitch_x, 2), round(die[1] + row * pitch_y, 2),
            round(die[0] + (column + 1) * pitch_x, 2), round(die[1] + (row + 1) * pitch_y, 2))


def read_seed(folder, given):
    if given is not None:
        return given
    path = os.path.join(folder, "seed")
    if os.path.isfile(path):
        with open(path) as seed_file:
            return seed_file.read().strip()
    return "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of drc runs (OUT or OUT/drc)")
    parser.add_argument("--seed", action="append", default=[],
                        help="seed of each run, in the order of the folders")
    parser.add_argument("--windows", help="write every window drawn, with its tile and runs, to this file")
    args = parser.parse_args()
    if args.seed and len(args.seed) != len(args.runs):
        fail(f"{len(args.seed)} seeds for {len(args.runs)} runs")

    runs = [read_run(folder) for folder in args.runs]
    totals = {run["total"] for run in runs}
    if len(totals) != 1:
        fail(f"the runs state different window counts {sorted(totals)}, so they are not of one level")
    total = totals.pop()

    covered = {}
    die = None
    print(f"{'seed':>8} {'drawn':>6} {'new':>5} {'union':>6} {'violations':>10} {'stock':>8} {'seconds':>8}  run")
    for number, run in enumerate(runs):
        seed = read_seed(run["folder"], args.seed[number] if args.seed else None)
        before = set(covered)
        tiles = set()
        for clip in run["clips"]:
            extent, clip_die = window_extent(clip)
            if die is None:
                die = clip_die
                columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
                rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
                if columns * rows != total:
                    fail(f"a die of {die} has {columns} x {rows} windows of {WINDOW_UM} um, not the {total} stated")
            elif clip_die != die:
                fail(f"{clip} has the die {clip_die}, not {die}")
            tile = tile_of(extent, die, columns, rows)
            if tile in tiles:
                fail(f"{clip} falls on tile {tile} twice in one run")
            tiles.add(tile)
            entry = covered.setdefault(tile, {"extent": extent, "runs": []})
            if entry["extent"] != extent:
                fail(f"{clip} spans {extent} on tile {tile}, which another run drew as {entry['extent']}")
            entry["runs"].append(seed)
        new = len(tiles - before)
        figures = run["figures"]
        print(f"{seed:>8} {len(tiles):>6} {new:>5} {len(covered):>6} {str(figures['drc_violations']):>10} "
              f"{str(figures['drc_stock_markers']):>8} {str(run['seconds']):>8}  {run['folder']}")

    print(f"covered {len(covered)} of {total} windows")
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
    for tile in missing:
        print(f"not drawn: tile {tile[0]},{tile[1]} at {tile_box(tile, die, columns, rows)} um")

    if args.windows:
        with open(args.windows, "w") as listing:
            listing.write("column row left bottom right top seeds\n")
            for tile in sorted(covered):
                extent = covered[tile]["extent"]
                seeds = ",".join(str(seed) for seed in covered[tile]["runs"])
                listing.write(f"{tile[0]} {tile[1]} {' '.join(str(value) for value in extent)} {seeds}\n")


if __name__ == "__main__":
    main()
