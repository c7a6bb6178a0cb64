#!/usr/bin/env python3
"""Map of the static drop on both rails from the grid analysis' voltage files."""

import argparse
import csv

from corridor_map import read_gcells, write_png


def read_drops(path, level, drops, lanes):
    """Worst drop in mV of every point, and of every lane, from one voltage file."""
    with open(path) as text:
        for row in csv.DictReader(text):
            drop = abs(level - float(row["Voltage"])) * 1e3
            name = row["Instance"]
            if name in lanes:
                lanes[name] = max(lanes[name], drop)
            else:
                drops.append((float(row["X location"]), float(row["Y location"]), drop))


def colour(drop, limit):
    """Blue at no drop, green at half the limit, red at the limit and above."""
    ratio = max(0.0, min(drop / limit, 1.0))
    if ratio < 0.5:
        return (0, int(510 * ratio), int(255 * (1 - 2 * ratio)))
    return (int(510 * (ratio - 0.5)), int(255 * (2 - 2 * ratio)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="voltage file of VDD")
    parser.add_argument("--vss", required=True, help="voltage file of VSS")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-mv", type=float, required=True, help="drop drawn in full red")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--lane", nargs=5, action="append", default=[],
                        metavar=("NAME", "X0", "Y0", "X1", "Y1"), help="a lane's outline in um")
    parser.add_argument("--gcells", help="the corridor report's grid file, for the die and the lanes")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()
    if args.gcells:
        grid = read_gcells(args.gcells)
        dbu = grid["dbu"]
        args.die = [value / dbu for value in grid["die"]]
        args.lane = [(f"u_lane{index}", x0 / dbu, 0.0, x1 / dbu, args.die[1]) for index, x0, x1 in grid["lanes"]]
    if not args.die:
        parser.error("give --die or --gcells")

    lanes = {lane[0]: 0.0 for lane in args.lane}
    drops = []
    read_drops(args.vdd, args.supply, drops, lanes)
    read_drops(args.vss, 0.0, drops, lanes)

    width = args.width
    scale = width / args.die[0]
    height = max(1, round(args.die[1] * scale))
    worst = [[None] * width for _ in range(height)]

    # Each lane is drawn in its own worst drop, since the analysis sees it
    # as a few supply pins.
    for name, x0, y0, x1, y1 in args.lane:
        for row in range(int(float(y0) * scale), min(height, int(float(y1) * scale))):
            for column in range(int(float(x0) * scale), min(width, int(float(x1) * scale))):
                worst[row][column] = lanes[name]
    for x, y, drop in drops:
        row = min(height - 1, int(y * scale))
        column = min(width - 1, int(x * scale))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    pixels = bytearray(width * height * 3)
    for row in range(height):
        line = height - 1 - row
        for column in range(width):
            rgb = (40, 40, 40) if worst[row][column] is None else colour(worst[row][column], args.limit_mv)
            at = (line * width + column) * 3
            pixels[at:at + 3] = bytes(rgb)
    write_png(args.picture, pixels, width, height)


if __name__ == "__main__":
    main()
