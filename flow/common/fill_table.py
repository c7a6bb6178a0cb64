#!/usr/bin/env python3
"""Fill, decap and tap cells of each level's final layout, by count and area."""

import argparse
import gzip
import re
import sys

KINDS = [
    ("decap", "decap cells (DECAP*)"),
    ("filler", "plain fillers (FILLER*)"),
    ("tap", "taps (TAPCELL*)"),
    ("other", "standard cells without fill and taps"),
]


def fail(message):
    print(f"fill_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(paths):
    """Size (um2) and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
        except OSError as error:
            fail(f"can't read {path}: {error}")
        name = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = [None, None]
                elif name and words[0] == "CLASS":
                    macros[name][1] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name][0] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return macros


def kind_of(master):
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("FILLER"):
        return "filler"
    if master.startswith("TAPCELL"):
        return "tap"
    return "other"


def count_level(path, macros):
    """Count and area of each kind of standard cell in one DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"{path} has no COMPONENTS section")
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M)
    if len(instances) != int(components.group(1)):
        fail(f"{path} declares {components.group(1)} components and lists {len(instances)}")

    totals = {kind: [0, 0.0] for kind, _ in KINDS}
    for name, master in instances:
        if master not in macros or macros[master][0] is None:
            fail(f"no LEF size for {master} ({name} in {path})")
        area, lef_class = macros[master]
        # Lanes, SRAMs and bump pads are macros, not standard cells.
        if lef_class != "CORE":
            continue
        totals[kind_of(master)][0] += 1
        totals[kind_of(master)][1] += area
    if totals["other"][0] == 0:
        fail(f"{path} has no standard cells")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    args = parser.parse_args()

    macros = read_lef(args.lef)
    levels = [(name, count_level(path, macros)) for name, path in args.level]

    width = max(len(text) for _, text in KINDS)
    print(f"{'':<{width}}" + "".join(f"{name:>26}" for name, _ in levels))
    print(f"{'':<{width}}" + "".join(f"{'cells':>12}{'area (um2)':>14}" for _ in levels))
    for kind, text in KINDS:
        row = "".join(f"{totals[kind][0]:>12,}{totals[kind][1]:>14,.1f}" for _, totals in levels)
        print(f"{text:<{width}}{row}")
    print()
    print("Decap and filler cells are fill and are not counted in utilization, which")
    print("takes the standard cells with the taps:")
    for name, totals in levels:
        counted = totals["other"][1] + totals["tap"][1]
        print(f"  {name}: {counted:,.1f} um2")


if __name__ == "__main__":
    main()
