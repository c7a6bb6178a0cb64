#!/usr/bin/env python3
"""Cell counts of a synthesis report by kind and by threshold flavour."""

import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_counts.py CELL_REPORT")
    counts = {}
    macros = 0
    flops = 0
    gates = 0
    for line in open(sys.argv[1]):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            continue
        if not re.match(r"[0-9.]+$", fields[1]) or fields[2] == "cells":
            continue
        number, cell = int(fields[0]), fields[2]
        match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            macros += number
            continue
        counts[match.group(2)] = counts.get(match.group(2), 0) + number
        if re.match(r"(DFF|SDF)", match.group(1)):
            flops += number
        if match.group(1).startswith("ICG"):
            gates += number
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{sys.argv[1]}: no standard cells found")
    print(f"standard cells {total}")
    print(f"flops {flops}")
    print(f"clock gates {gates}")
    print(f"macros {macros}")
    for flavour, name in FLAVOURS.items():
        number = counts.get(flavour, 0)
        print(f"{name} {number} ({100.0 * number / total:.1f}%)")


if __name__ == "__main__":
    main()
