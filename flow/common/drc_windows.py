#!/usr/bin/env python3
"""Windows of the die covered by one or more sampled DRC runs of one level."""

import argparse
import glob
import json
import math
import multiprocessing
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


class ClipError(Exception):
    pass


def read_run(folder, clips_only=False):
    folder = os.path.normpath(folder)
    if os.path.basename(folder) == "drc":
        folder = os.path.dirname(folder)
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))

    # A run stopped once its clips were cut has no report, and tells only
    # which windows its seed draws.
    if clips_only:
        if not clips:
            fail(f"{folder}/drc holds no window*.gds")
        return {"folder": folder, "status": "stopped", "seconds": None, "total": None,
                "clips": sorted(clips), "figures": {"drc_violations": None, "drc_stock_markers": None}}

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
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ClipError(f"{path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ClipError(f"{path} has {len(tops)} top cells")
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
        raise ClipError(f"{path} has no die area on layer {DIE_LAYER}")
    if left > right or bottom > top_edge:
        raise ClipError(f"{path} has too few routed shapes to place its window")
    unit = layout.dbu
    extent = tuple(round(value * unit, 2) for value in (left, bottom, right, top_edge))
    die_um = tuple(round(value * unit, 3) for value in (die.left, die.bottom, die.right, die.top))
    return extent, die_um


def clip_extent(path):
    try:
        return window_extent(path), None
    except ClipError as error:
        return None, str(error)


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


def read_macros(lef_paths):
    macros = {}
    for path in lef_paths:
        name = kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, kind = words[1], None
                elif name and words[:1] == ["CLASS"]:
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    macros[name] = {"kind": kind, "size": (float(words[1]), float(words[3]))}
                elif name and words == ["END", name]:
                    name = None
    if not macros:
        fail(f"no MACRO with a SIZE in {' '.join(lef_paths)}")
    return macros


PLACED = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)


# Partitions and bump pads of a level's DEF, as boxes in um: the die, every
# instance of a block macro in the LEFs, and the bump pads.
def read_floorplan(def_path, macros):
    unit = die = None
    blocks = {}
    bumps = []
    section = False
    statement = ""
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    unit = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["COMPONENTS"]:
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if ";" not in line:
                continue
            match = PLACED.search(statement)
            statement = ""
            if not match or match.group(2) not in macros:
                continue
            name, master, x, y, orientation = match.groups()
            width, height = macros[master]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x) / unit, int(y) / unit, int(x) / unit + width, int(y) / unit + height)
            if macros[master]["kind"] == "COVER BUMP":
                bumps.append(box)
            elif macros[master]["kind"] == "BLOCK":
                blocks[name] = box

    if unit is None or die is None:
        fail(f"{def_path} has no UNITS or DIEAREA")
    if not section:
        fail(f"{def_path} has no COMPONENTS")
    return {"die": tuple(value / unit for value in die), "blocks": blocks, "bumps": bumps}


def meets(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Regions of the die, each with the tiles that meet it. Partitions that stand
# the die's full height split the strip into gaps: the widest holds the top
# logic, the others are channels (the die's west and east ends included).
def die_regions(floorplan, columns, rows):
    die = floorplan["die"]
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    tiles = {(column, row): (die[0] + column * pitch_x, die[1] + row * pitch_y,
                             die[0] + (column + 1) * pitch_x, die[1] + (row + 1) * pitch_y)
             for column in range(columns) for row in range(rows)}

    def over(boxes):
        return {tile for tile, box in tiles.items() if any(meets(box, each) for each in boxes)}

    regions = {}
    full_height = sorted((box for box in floorplan["blocks"].values()
                          if box[1] <= die[1] + 1e-3 and box[3] >= die[3] - 1e-3), key=lambda box: box[0])
    if len(full_height) >= 2:
        gaps = []
        x = die[0]
        for box in full_height:
            if box[0] > x + 1e-3:
                gaps.append((x, die[1], box[0], die[3]))
            x = max(x, box[2])
        if x < die[2] - 1e-3:
            gaps.append((x, die[1], die[2], die[3]))
        widest = max(gaps, key=lambda gap: gap[2] - gap[0])
        regions["top"] = over([widest])
        regions["channel"] = over([gap for gap in gaps if gap is not widest])
    regions["edge"] = {(column, row) for column, row in tiles
                       if column in (0, columns - 1) or row in (0, rows - 1)}
    if floorplan["bumps"]:
        regions["bump"] = over(floorplan["bumps"])
    for name in sorted(floorplan["blocks"]):
        regions[name] = over([floorplan["blocks"][name]])
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of drc runs (OUT or OUT/drc)")
    parser.add_argument("--seed", action="append", default=[],
                        help="seed of each run, in the order of the folders")
    parser.add_argument("--windows", help="write every window drawn, with its tile and runs, to this file")
    parser.add_argument("--clips-only", action="store_true",
                        help="read runs stopped after their clips were cut, which have no report")
    parser.add_argument("--def", dest="def_path", help="the level's final DEF, to count windows by region")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of the partitions and bump pads that the DEF places")
    parser.add_argument("--need", default="",
                        help="regions whose every window must be checked, such as top,channel,edge,u_lane3")
    parser.add_argument("--jobs", type=int, default=1, help="clips read at once")
    args = parser.parse_args()
    if args.seed and len(args.seed) != len(args.runs):
        fail(f"{len(args.seed)} seeds for {len(args.runs)} runs")
    needed = [name for name in args.need.split(",") if name]
    if needed and not args.def_path:
        fail("--need takes the regions from --def")

    # regions before the runs, whose clips take minutes to read
    floorplan = regions = None
    if args.def_path:
        if not args.lef:
            fail("--def needs the LEF of its partitions (--lef)")
        floorplan = read_floorplan(args.def_path, read_macros(args.lef))
        plan_die = floorplan["die"]
        regions = die_regions(floorplan, math.ceil((plan_die[2] - plan_die[0]) / WINDOW_UM),
                              math.ceil((plan_die[3] - plan_die[1]) / WINDOW_UM))
        unknown = [name for name in needed if name not in regions]
        if unknown:
            fail(f"no region {', '.join(unknown)} in {args.def_path}; it has {', '.join(regions)}")

    runs = [read_run(folder, args.clips_only) for folder in args.runs]
    totals = {run["total"] for run in runs}
    if len(totals) != 1:
        fail(f"the runs state different window counts {sorted(totals)}, so they are not of one level")
    total = totals.pop()

    covered = {}
    die = None
    print(f"{'seed':>8} {'drawn':>6} {'new':>5} {'union':>6} {'violations':>10} {'stock':>8} {'seconds':>8}  run")
    with multiprocessing.Pool(max(args.jobs, 1)) as pool:
        for number, run in enumerate(runs):
            seed = read_seed(run["folder"], args.seed[number] if args.seed else None)
            before = set(covered)
            tiles = set()
            for clip, (result, error) in zip(run["clips"], pool.map(clip_extent, run["clips"])):
                if error:
                    fail(error)
                extent, clip_die = result
                if die is None:
                    die = clip_die
                    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
                    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
                    if total is None:
                        total = columns * rows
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

    if floorplan is None:
        return
    if tuple(round(value, 3) for value in floorplan["die"]) != die:
        fail(f"{args.def_path} has the die {floorplan['die']}, but the clips have {die}")

    print(f"{'region':>10} {'windows':>8} {'checked':>8} {'not':>5}")
    for name, tiles in regions.items():
        checked = len(tiles & set(covered))
        print(f"{name:>10} {len(tiles):>8} {checked:>8} {len(tiles) - checked:>5}")
    if needed:
        union = set().union(*(regions[name] for name in needed))
        short = sorted(union - set(covered))
        print(f"{'needed':>10} {len(union):>8} {len(union) - len(short):>8} {len(short):>5}  ({','.join(needed)})")
        if short:
            fail(f"{len(short)} of the {len(union)} windows of {','.join(needed)} were not checked: "
                 + " ".join(f"{column},{row}" for column, row in short))


if __name__ == "__main__":
    main()
