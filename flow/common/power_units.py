#!/usr/bin/env python3
"""Power of a sign-off run by unit and by group, from its per-instance table."""

import argparse
import collections
import re
import sys

# output pins of the kit's cells and of the SRAM macro
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
OUTPUT_PREFIXES = ("rd_out",)

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|macro_clock_buffer|lane_clock|u_lane\d+_clock_)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAP|FILL)")
ANONYMOUS = re.compile(r"^_\d+_$")


def unit_of_name(name, depth):
    """Unit of a named instance: its leading module path, or the level itself."""
    parts = []
    for part in re.split(r"\.(?![^\[]*\])", name):
        if not part.startswith("u_") and not part.startswith("g_"):
            break
        if part.startswith("g_"):
            break
        parts.append(part)
        if len(parts) == depth:
            break
    if parts:
        return ".".join(parts)
    return "(level) " + re.split(r"[_\[$.]", name)[0]


def read_netlist(path):
    """Cell, and nets by pin, of every instance in a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    pins = {}
    body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in body.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        cells[name] = cell
        pins[name] = connections
    if not cells:
        sys.exit(f"power_units: no instance found in {path}")
    return cells, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the power check's instances.tsv")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--depth", type=int, default=2, help="module levels that name a unit")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = {}
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_units: {args.instances} has an unknown header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_units: {args.instances} line {number} is not six fields")
            rows[fields[0].replace("\\", "")] = (fields[1], [float(value) * 1e3 for value in fields[2:]])

    cells, pins = read_netlist(args.netlist)
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS and not pin.startswith(OUTPUT_PREFIXES):
                loads[net].append(name)

    # A named register or macro gives its unit. Any other cell takes the unit
    # of the first named cells that its outputs reach, the most common one.
    named = {}
    for name, cell in cells.items():
        if not ANONYMOUS.match(name) and (SEQUENTIAL.match(cell) or name.startswith("u_")):
            named[name] = unit_of_name(name, args.depth)
    memo = {}

    def reach(name):
        if name in named:
            return named[name]
        if name in memo:
            return memo[name]
        memo[name] = None
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        while frontier and not found:
            following = []
            for current in frontier:
                for pin, net in pins.get(current, {}).items():
                    if pin not in OUTPUT_PINS and not pin.startswith(OUTPUT_PREFIXES):
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in named:
                            found[named[load]] += 1
                        else:
                            following.append(load)
            frontier = following
        memo[name] = found.most_common(1)[0][0] if found else "(ports)"
        return memo[name]

    units = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(float)
    missing = 0
    for name, (cell, (internal, switching, leakage, total)) in rows.items():
        if PHYSICAL.match(cell):
            continue
        if CLOCK_NAMES.match(name) or cell.startswith("ICG"):
            group = "clock"
        elif SEQUENTIAL.match(cell):
            group = "sequential"
        elif cell.startswith("fakeram") or cell == "lrb_lane":
            group = "macro"
        else:
            group = "combinational"
        if name not in cells:
            missing += 1
            unit = "(not in netlist)"
        elif CLOCK_NAMES.match(name):
            unit = "clock tree"
        else:
            unit = reach(name)
        units[unit][group] += total
        units[unit]["total"] += total
        groups[group] += total
    if missing > len(rows) // 100:
        sys.exit(f"power_units: {missing} instances of the table are not in the netlist")

    everything = sum(groups.values())
    print(args.title or f"power by unit from {args.instances}")
    print(f"{'unit':34} {'total mW':>9} {'clock':>8} {'seq':>8} {'comb':>8} {'macro':>8} {'share':>6}")
    for unit, figures in sorted(units.items(), key=lambda item: -item[1]["total"]):
        print(f"{unit:34} {figures['total']:9.4f} {figures['clock']:8.4f} {figures['sequential']:8.4f} "
              f"{figures['combinational']:8.4f} {figures['macro']:8.4f} {100 * figures['total'] / everything:5.1f}%")
    print(f"{'all':34} {everything:9.4f} {groups['clock']:8.4f} {groups['sequential']:8.4f} "
          f"{groups['combinational']:8.4f} {groups['macro']:8.4f}")
    if missing:
        print(f"instances not in the netlist: {missing}")


if __name__ == "__main__":
    main()
