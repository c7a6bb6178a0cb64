#!/usr/bin/env python3
"""M6 usage of the lanes' corridors from a global route's guides, as a table and a map."""

import argparse
import struct
import sys
import zlib

M6_PITCH = 0.064
TARGET = 0.75


def read_gcells(path):
    grid = {"lanes": []}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[0] in ("x", "y"):
                grid[words[0]] = [int(value) for value in words[1:]]
            elif words[0] == "die":
                grid["die"] = (int(words[1]), int(words[2]))
            elif words[0] == "dbu":
                grid["dbu"] = int(words[1])
            elif words[0] == "lane":
                grid["lanes"].append((int(words[1]), int(words[2]), int(words[3])))
            elif words[0] == "corridor":
                grid["corridor"] = (int(words[1]), int(words[2]))
    for key in ("x", "y", "die", "dbu", "corridor"):
        if key not in grid:
            sys.exit(f"corridor_map: {path} has no {key} line")
    return grid


def cell_index(lines, value):
    low, high = 0, len(lines) - 1
    while low < high:
        middle = (low + high + 1) // 2
        if lines[middle] <= value:
            low = middle
        else:
            high = middle - 1
    return low


def read_usage(path, grid):
    """Nets with an M6 guide in each gcell."""
    columns = len(grid["x"])
    rows = len(grid["y"])
    usage = [[0] * columns for _ in range(rows)]
    net_cells = set()
    nets = 0
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                for row, column in net_cells:
                    usage[row][column] += 1
                net_cells = set()
                nets += 1
            elif len(words) == 5 and words[4] == "M6":
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                for row in range(cell_index(grid["y"], y0), cell_index(grid["y"], y1 - 1) + 1):
                    for column in range(cell_index(grid["x"], x0), cell_index(grid["x"], x1 - 1) + 1):
                        net_cells.add((row, column))
    for row, column in net_cells:
        usage[row][column] += 1
    if nets == 0:
        sys.exit(f"corridor_map: no nets in {path}")
    return usage


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(ratio):
    """Blue at 0, green at half the target, red at the target and above."""
    ratio = max(0.0, min(ratio / TARGET, 1.0))
    if ratio < 0.5:
        return (0, int(510 * ratio), int(255 * (1 - 2 * ratio)))
    return (int(510 * (ratio - 0.5)), int(255 * (2 - 2 * ratio)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--edge", type=float, default=1.5,
                        help="margin at each lane edge, in um, where wires drop to the lane's pins")
    args = parser.parse_args()

    grid = read_gcells(args.gcells)
    if len(grid["lanes"]) != 8:
        sys.exit(f"corridor_map: {len(grid['lanes'])} lanes in {args.gcells}, expected 8")
    usage = read_usage(args.guides, grid)
    dbu = grid["dbu"]
    die_x, die_y = grid["die"]
    xs = grid["x"] + [die_x]
    ys = grid["y"] + [die_y]

    band_low, band_high = grid["corridor"]
    band_rows = [row for row in range(len(grid["y"])) if ys[row] >= band_low and ys[row + 1] <= band_high]
    band_tracks = sum((ys[row + 1] - ys[row]) / dbu / M6_PITCH for row in band_rows)

    lines = [
        f"corridor y {band_low / dbu:.3f} to {band_high / dbu:.3f} um, "
        f"{len(band_rows)} gcell rows, {band_tracks:.0f} M6 tracks; target {TARGET:.0%}",
        "",
        f"{'lane':<6}{'worst cross-section':>22}{'at x (um)':>12}{'worst gcell':>14}",
    ]
    worst = 0.0
    for index, x0, x1 in sorted(grid["lanes"]):
        # Columns at a lane's edges also hold the drops to its pins, so the
        # cross-section is read over the lane's inside.
        inside_x0 = x0 + round(args.edge * dbu)
        inside_x1 = x1 - round(args.edge * dbu)
        columns = [column for column in range(len(grid["x"])) if xs[column] >= inside_x0 and xs[column + 1] <= inside_x1]
        best_section, best_x, best_cell = 0.0, 0.0, 0.0
        for column in columns:
            nets = sum(usage[row][column] for row in band_rows)
            section = nets / band_tracks
            if section > best_section:
                best_section, best_x = section, xs[column] / dbu
            for row in band_rows:
                tracks = (ys[row + 1] - ys[row]) / dbu / M6_PITCH
                best_cell = max(best_cell, usage[row][column] / tracks)
        worst = max(worst, best_section)
        lines.append(f"u_lane{index:<1}{best_section:>21.1%}{best_x:>12.1f}{best_cell:>14.1%}")
    lines += ["", f"worst corridor usage {worst:.1%} against {TARGET:.0%}: {'met' if worst <= TARGET else 'over'}"]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")

    # map: one gcell a pixel pair, north up, lane edges in grey
    scale = 2
    width = len(grid["x"]) * scale
    height = len(grid["y"]) * scale
    pixels = bytearray(width * height * 3)
    edges = {edge for _, x0, x1 in grid["lanes"] for edge in (x0, x1)}
    edge_columns = {cell_index(grid["x"], edge) for edge in edges}
    for row in range(len(grid["y"])):
        tracks = (ys[row + 1] - ys[row]) / dbu / M6_PITCH
        for column in range(len(grid["x"])):
            rgb = colour(usage[row][column] / tracks)
            if column in edge_columns:
                rgb = (160, 160, 160)
            for dy in range(scale):
                line = (len(grid["y"]) - 1 - row) * scale + dy
                for dx in range(scale):
                    at = (line * width + column * scale + dx) * 3
                    pixels[at:at + 3] = bytes(rgb)
    write_png(args.picture, pixels, width, height)


if __name__ == "__main__":
    main()
