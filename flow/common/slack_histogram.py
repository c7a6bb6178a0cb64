#!/usr/bin/env python3
"""Histogram of endpoint slacks from a list that endpoint_slacks.tcl wrote."""

import argparse
import math


def read_slacks(path):
    slacks = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("\t")
            if fields and fields[0].strip():
                slacks.append(float(fields[0]))
    if not slacks:
        raise SystemExit(f"{path}: no endpoints")
    return slacks


def count_bins(slacks, width, low, high):
    """Counts in bins of width from low up to high, with the rest above."""
    bins = {}
    above = 0
    for slack in slacks:
        if slack >= high:
            above += 1
            continue
        start = low + width * math.floor((slack - low) / width)
        bins[start] = bins.get(start, 0) + 1
    starts = [low + width * step for step in range(int(round((high - low) / width)))]
    return [(start, bins.get(start, 0)) for start in starts], above


def print_table(title, slacks, rows, above, high):
    failing = [slack for slack in slacks if slack < 0]
    print(title)
    print()
    print(f"{len(slacks)} endpoints, worst {min(slacks):.1f} ps, {len(failing)} failing, "
          f"TNS {sum(failing):.1f} ps")
    print()
    print("=============== =========")
    print("Slack (ps)      Endpoints")
    print("=============== =========")
    for start, count in rows:
        print(f"{start:6.0f} to {start + 10:<4.0f} {count:9d}")
    print(f"{high:6.0f} and up   {above:9d}")
    print("=============== =========")


def draw(path, title, slacks, width, window):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot

    low = width * math.floor(min(slacks) / width)
    high = width * math.ceil(max(slacks) / width) + width
    edges = [low + width * step for step in range(int(round((high - low) / width)) + 1)]
    figure, axes = plot.subplots(figsize=(8, 3.6), dpi=100)
    axes.hist(slacks, bins=edges, color="#4c72b0", edgecolor="none")
    axes.set_yscale("log")
    axes.axvline(0, color="#c44e52", linewidth=1)
    if window:
        axes.axvline(min(slacks) + window, color="#8c8c8c", linewidth=1, linestyle="--")
    axes.set_xlabel(f"setup slack (ps), bins of {width:g} ps")
    axes.set_ylabel("endpoints")
    axes.set_title(title, fontsize=10)
    figure.tight_layout()
    figure.savefig(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=float, default=10)
    parser.add_argument("--window", type=float, default=183.4,
                        help="slack range above the worst that the table lists bin by bin")
    parser.add_argument("--picture")
    args = parser.parse_args()

    slacks = read_slacks(args.endpoints)
    low = args.width * math.floor(min(slacks) / args.width)
    high = args.width * math.ceil((min(slacks) + args.window) / args.width)
    rows, above = count_bins(slacks, args.width, low, high)
    print_table(args.title, slacks, rows, above, high)
    if args.picture:
        draw(args.picture, args.title, slacks, args.width, args.window)


if __name__ == "__main__":
    main()
