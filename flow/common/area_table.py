#!/usr/bin/env python3
"""Cell area of a level by class at each saved stage, with hold buffers split by cause."""

import argparse
import collections
import gzip
import re
import sys

CLASSES = ["logic", "scan swap", "taps", "port buffers", "repair_design buffers", "clock tree",
           "hold: macro inputs", "hold: north inputs", "hold: scan paths", "hold: others",
           "timing repair"]

NORTH_INPUTS = re.compile(r"^(dec_valid|dec_uop|scan_in)")


def read_lef(paths):
    sizes = {}
    pins = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def read_def(path):
    """Instances (name -> master) and nets (name -> list of (instance, pin)), ports as ('PIN', name)."""
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise SystemExit(f"area_table: {path} has no COMPONENTS or NETS section")
    instances = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        instances[match.group(1).replace("\\", "")] = match.group(2)
    connections = {}
    for block in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        body = block.split("+ ROUTED")[0].split("+ USE")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        connections[head.group(1)] = pins
    return instances, connections


def read_verilog(path):
    """Instances of a flat netlist (name -> master); nets are not needed for synthesis."""
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"}
    for match in pattern.finditer(open(path).read()):
        if match.group(1) not in keywords:
            instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def base_class(name, master):
    if master.startswith("TAPCELL"):
        return "taps"
    if re.match(r"^(hold)", name):
        return "hold"
    if re.match(r"^(rebuffer|split|clone|gate_clone)", name):
        return "timing repair"
    if re.match(r"^(wire|max_cap|max_length|load_slew|fanout|repair)", name):
        return "repair_design buffers"
    if re.match(r"^(input|output)\d+$", name) or name.startswith("scan_out_buffer"):
        return "port buffers"
    if re.match(r"^(clkbuf|clkload|cts|macro_clock_buffer)", name):
        return "clock tree"
    return "logic"


def hold_causes(instances, connections, directions):
    """Cause of each hold buffer, from where its string starts and ends."""
    driver = {}
    sinks = collections.defaultdict(list)
    for net, pins in connections.items():
        for inst, pin in pins:
            if inst == "PIN":
                # a port drives the net when it is an input of the level
                sinks[net]
                driver.setdefault(net, ("PIN", pin))
                continue
            master = instances.get(inst)
            if master is None:
                continue
            if directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    net_of_input = {}
    net_of_output = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            if inst in instances and base_class(inst, instances[inst]) == "hold":
                if directions.get(instances[inst], {}).get(pin) == "OUTPUT":
                    net_of_output[inst] = net
                else:
                    net_of_input[inst] = net

    def is_hold(inst):
        return inst in instances and base_class(inst, instances[inst]) == "hold"

    def start(inst):
        seen = set()
        while is_hold(inst) and inst not in seen:
            seen.add(inst)
            net = net_of_input.get(inst)
            source = driver.get(net)
            if source is None:
                return None
            inst = source[0] if source[0] != "PIN" else ("PIN", source[1])
        return inst

    def ends(inst, seen=None):
        seen = seen or set()
        found = []
        if inst in seen:
            return found
        seen.add(inst)
        for sink, pin in sinks.get(net_of_output.get(inst), []):
            if is_hold(sink):
                found += ends(sink, seen)
            else:
                found.append((sink, pin))
        return found

    causes = {}
    for inst in instances:
        if not is_hold(inst):
            continue
        origin = start(inst)
        endpoints = ends(inst)
        masters = [instances.get(sink, "") for sink, _ in endpoints]
        pins = [pin for _, pin in endpoints]
        if any(master.startswith("fakeram") for master in masters):
            causes[inst] = "hold: macro inputs"
        elif isinstance(origin, tuple) and NORTH_INPUTS.match(origin[1]) and "SI" not in pins:
            causes[inst] = "hold: north inputs"
        elif "SI" in pins or (isinstance(origin, tuple) and origin[1].startswith("scan_in")):
            causes[inst] = "hold: scan paths"
        else:
            causes[inst] = "hold: others"
    return causes


def stage_table(instances, connections, sizes, directions, flop_area):
    area = collections.Counter()
    count = collections.Counter()
    causes = hold_causes(instances, connections, directions) if connections else {}
    for name, master in instances.items():
        if master.startswith(("FILLER", "DECAP", "fakeram")):
            continue
        if master not in sizes:
            raise SystemExit(f"area_table: no LEF size for {master} ({name})")
        kind = base_class(name, master)
        if kind == "hold":
            kind = causes.get(name, "hold: others")
        cell_area = sizes[master]
        if kind == "logic" and master.startswith("SDFH"):
            area["scan swap"] += cell_area - flop_area
            count["scan swap"] += 1
            cell_area = flop_area
        area[kind] += cell_area
        count[kind] += 1
    return area, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "FILE"), required=True,
                        help="a stage's name and its netlist (.v) or DEF")
    parser.add_argument("--core-area", type=float, required=True, help="core area less macros, um2")
    parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_R", help="the flop that scan replaces")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef)
    if args.flop not in sizes:
        raise SystemExit(f"area_table: no LEF size for {args.flop}")
    columns = []
    for name, path in args.stage:
        if path.endswith(".v"):
            instances, connections = read_verilog(path), {}
        else:
            instances, connections = read_def(path)
        if not instances:
            raise SystemExit(f"area_table: no instances in {path}")
        columns.append((name,) + stage_table(instances, connections, sizes, directions, sizes[args.flop]))

    lines = ["cell area (um2) by class; cells in parentheses"]
    header = f"{'class':24}" + "".join(f"{name:>20}" for name, _, _ in columns)
    lines.append(header)
    for kind in CLASSES:
        row = f"{kind:24}"
        for _, area, count in columns:
            row += f"{area[kind]:>12.1f} ({count[kind]:>5})"
        lines.append(row)
    row = f"{'total':24}"
    for _, area, _ in columns:
        row += f"{sum(area.values()):>20.1f}"
    lines.append(row)
    row = f"{'utilization (%)':24}"
    for _, area, _ in columns:
        row += f"{100 * sum(area.values()) / args.core_area:>20.1f}"
    lines.append(row)
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
