#!/usr/bin/env python3
"""Bar chart of power by unit before and after, from two tables of power_units.py."""

import argparse
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402


def read_table(path):
    """Units with their clock, sequential and combinational mW, in the table's order."""
    units = {}
    seen_header = False
    for line in open(path):
        if line.startswith("unit "):
            seen_header = True
            continue
        if not seen_header or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "all":
            break
        if fields[0] == "instances":
            continue
        # a unit name may hold a space, as in "(level) cmd" or "clock tree"
        numbers = fields[-6:]
        name = " ".join(fields[:-6])
        try:
            total, clock, sequential, combinational = (float(value) for value in numbers[:4])
        except ValueError:
            sys.exit(f"power_units_picture: {path}: unreadable line: {line.rstrip()}")
        units[name] = (total, clock, sequential, combinational)
    if not units:
        sys.exit(f"power_units_picture: {path} holds no table")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--label-before", default="before")
    parser.add_argument("--label-after", default="after")
    parser.add_argument("--title", required=True)
    parser.add_argument("--units", type=int, default=10, help="largest units drawn; the rest are summed")
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    before = read_table(args.before)
    after = read_table(args.after)
    names = sorted(set(before) | set(after), key=lambda name: -max(before.get(name, (0,))[0],
                                                                     after.get(name, (0,))[0]))
    shown = names[:args.units]
    rest = names[args.units:]

    def figures(table):
        rows = [table.get(name, (0.0, 0.0, 0.0, 0.0)) for name in shown]
        rows.append(tuple(sum(table.get(name, (0.0,) * 4)[k] for name in rest) for k in range(4)))
        return rows

    labels = shown + ["other"]
    rows_before = figures(before)
    rows_after = figures(after)
    figure, axis = plt.subplots(figsize=(10, 4.8), dpi=110)
    width = 0.38
    colours = ("#4c72b0", "#dd8452", "#55a868")
    parts = ("clock", "sequential", "combinational")
    for offset, rows, hatch, label in ((-width / 2, rows_before, "", args.label_before),
                                       (width / 2, rows_after, "//", args.label_after)):
        bottom = [0.0] * len(rows)
        for k, (colour, part) in enumerate(zip(colours, parts)):
            values = [row[k + 1] for row in rows]
            axis.bar([i + offset for i in range(len(rows))], values, width, bottom=bottom, color=colour,
                     hatch=hatch, edgecolor="white", label=f"{part}, {label}")
            bottom = [b + v for b, v in zip(bottom, values)]
    axis.set_xticks(range(len(labels)))
    axis.set_xticklabels(labels, rotation=30, ha="right", fontsize=8)
    axis.set_ylabel("mW at the peak (TT, func938)")
    axis.set_title(args.title, fontsize=9)
    axis.legend(fontsize=7, ncol=2)
    total_before = sum(row[0] for row in before.values())
    total_after = sum(row[0] for row in after.values())
    axis.text(0.99, 0.55, f"outside the macros: {total_before:.3f} -> {total_after:.3f} mW",
              transform=axis.transAxes, ha="right", fontsize=8)
    figure.text(0.01, 0.01, "drawn by flow/common/power_units_picture.py from make power-units tables",
                fontsize=6, color="#666666")
    figure.tight_layout()
    figure.savefig(args.picture)


if __name__ == "__main__":
    main()
