#!/usr/bin/env python3
"""Spare cell clusters of one level's final layout against the level's plan."""

import argparse
import math
import os
import re

import numpy

import figures
import layout

TIE_MASTER = "TIELOx1_ASAP7_75t_R"

# LEF classes that hold no logic: fill and decap, taps and antenna diodes
PHYSICAL_SUBCLASSES = {"SPACER", "WELLTAP", "ANTENNACELL"}

ROTATED = {"E", "W", "FE", "FW"}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.subclass = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lef(paths):
    """Class, size and pins (direction, use) of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        definitions = False
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if fields[:2] in (["PROPERTYDEFINITIONS"], ["END", "PROPERTYDEFINITIONS"]):
                definitions = keyword != "END"
            elif definitions:
                continue
            elif keyword == "MACRO":
                master = Master(fields[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif keyword == "END" and len(fields) == 2:
                if fields[1] == master.name:
                    master = None
                elif fields[1] == pin:
                    pin = None
            elif keyword == "PIN":
                pin = fields[1]
                master.pins[pin] = [None, "SIGNAL"]
            elif keyword == "DIRECTION" and pin:
                master.pins[pin][0] = fields[1]
            elif keyword == "USE" and pin:
                master.pins[pin][1] = fields[1]
            elif keyword == "CLASS" and pin is None:
                master.kind = fields[1]
                master.subclass = fields[2] if len(fields) > 3 else None
            elif keyword == "SIZE" and pin is None:
                if len(fields) < 4 or fields[2] != "BY":
                    raise ValueError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                master.width = float(fields[1])
                master.height = float(fields[3])
    for master in masters.values():
        if master.width is None or master.kind is None:
            raise ValueError(f"LEF macro {master.name} has no SIZE or CLASS")
    return masters


class Layout:
    """Components, top ports and net connections of a DEF."""

    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_use = {}
        self.pin_net = {}


def statements(handle, first):
    """Yield the statements of a DEF section as lists of lines."""
    lines = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            if lines:
                yield lines
            return
        if stripped.startswith("- "):
            if lines:
                yield lines
            lines = [stripped]
        elif lines:
            lines.append(stripped)
        elif stripped:
            raise ValueError(f"{first}: unparsed line: {stripped}")
    raise ValueError(f"{first} has no END")


def read_def(path):
    design = Layout()
    sections = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = float(fields[3])
            elif fields[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                sections.add(fields[0])
                for lines in statements(handle, fields[0]):
                    read_statement(design, fields[0], lines)
    missing = {"COMPONENTS", "NETS"} - sections
    if missing or design.units is None:
        raise ValueError(f"{path}: no {' or '.join(sorted(missing)) or 'UNITS'} section")
    return design


def read_statement(design, section, lines):
    if section == "NETS":
        read_net(design, lines)
        return
    tokens = " ".join(lines).split()
    if section == "COMPONENTS":
        name, master = tokens[1], tokens[2]
        location = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                location = (float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5])
        design.components[name] = (master, location)
    else:
        name = tokens[1]
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
        design.ports[name] = direction


def read_net(design, lines):
    name = lines[0].split()[1]
    pins = []
    use = "SIGNAL"
    connecting = True
    for line in lines:
        if connecting:
            head = line[2:] if line.startswith("- ") else line
            if "+" in head.split():
                connecting = False
                head = head[:head.index(" +")] if " +" in head else ""
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins.append((match.group(1), match.group(2)))
        match = re.search(r"\+ USE (\w+)", line)
        if match:
            use = match.group(1)
    design.nets[name] = pins
    design.net_use[name] = use
    for pin in pins:
        design.pin_net[pin] = name


def read_list(path):
    """Lines of a plan file without comments, each split into words."""
    entries = []
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if fields:
            entries.append((number, fields))
    return entries


def read_plan(cells_path, plan_path):
    """Functions with their masters, the number of clusters and the distance."""
    functions = []
    for number, fields in read_list(cells_path):
        if len(fields) != 2 or fields[0] in dict(functions):
            raise ValueError(f"{cells_path}:{number}: unparsed line: {' '.join(fields)}")
        functions.append((fields[0], fields[1]))
    if not functions:
        raise ValueError(f"{cells_path}: no spare cells")
    clusters = 0
    distance = None
    for number, fields in read_list(plan_path):
        try:
            if fields[0] == "distance" and len(fields) == 2 and distance is None:
                distance = float(fields[1])
                continue
            if fields[0] == "grid" and len(fields) == 7:
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
                columns, rows = int(fields[5]), int(fields[6])
                if x1 > x0 and y1 > y0 and columns > 0 and rows > 0:
                    clusters += columns * rows
                    continue
        except ValueError:
            pass
        raise ValueError(f"{plan_path}:{number}: unparsed line: {' '.join(fields)}")
    if distance is None or clusters == 0:
        raise ValueError(f"{plan_path}: no distance line or no grid")
    return functions, clusters, distance


class Checker:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.faults = []

    def master(self, name):
        master_name = self.design.components[name][0]
        if master_name not in self.masters:
            raise ValueError(f"{name}: no LEF for its master {master_name}")
        return self.masters[master_name]

    def others(self, net, instance, pin):
        return [entry for entry in self.design.nets[net] if entry != (instance, pin)]

    def is_load(self, instance, pin):
        if instance == "PIN":
            return self.design.ports.get(pin) != "INPUT"
        master = self.master(instance)
        if pin not in master.pins:
            raise ValueError(f"{instance}: its master {master.name} has no pin {pin}")
        return master.pins[pin][0] != "OUTPUT"

    def centre(self, name):
        master_name, location = self.design.components[name]
        master = self.masters[master_name]
        x, y, orientation = location
        width, height = master.width, master.height
        if orientation in ROTATED:
            width, height = height, width
        scale = self.design.units
        return x / scale + width / 2, y / scale + height / 2

    def cluster(self, prefix, functions, tie_master, used=()):
        """Check one cluster; return the instances of it that exist.

        A spare that a change in metal has used keeps its master and place,
        and must be off the tie net and drive a load; the rest of the
        cluster is checked as unused."""
        found = []
        tie = f"{prefix}_tie"
        tie_net = f"{prefix}_tie_lo"
        expected = [(tie, tie_master)] + [(f"{prefix}_{function}", master) for function, master in functions]
        for name, master_name in expected:
            if name not in self.design.components:
                self.faults.append(f"{name}: missing")
                continue
            found.append(name)
            actual = self.design.components[name][0]
            if actual != master_name:
                self.faults.append(f"{name}: resized to {actual}, the plan has {master_name}")
            if self.design.components[name][1] is None:
                self.faults.append(f"{name}: not placed")
            master = self.master(name)
            if name in used:
                self.used_cell(name, master, tie_net)
                continue

            # inputs on the tie net, clock pins on a clock net
            for pin in master.signal_pins("INPUT"):
                net = self.design.pin_net.get((name, pin))
                if master.pins[pin][1] == "CLOCK":
                    if net is None or self.design.net_use[net] != "CLOCK":
                        self.faults.append(f"{name}: {pin} is on {net or 'no net'}, not on a clock net")
                elif net != tie_net:
                    self.faults.append(f"{name}: {pin} is on {net or 'no net'}, not on {tie_net}")

            # outputs: the tie drives its net, the rest nothing
            for pin in master.signal_pins("OUTPUT"):
                net = self.design.pin_net.get((name, pin))
                if name == tie:
                    if net != tie_net:
                        self.faults.append(f"{name}: {pin} drives {net or 'no net'}, not {tie_net}")
                elif net is not None and self.others(net, name, pin):
                    others = " ".join(f"{i}/{p}" for i, p in self.others(net, name, pin)[:3])
                    self.faults.append(f"{name}: connected, {pin} drives {net} with {others}")

        # nothing but the cluster's own inputs on the tie net (a used spare's
        # unused inputs, such as the scan pins of a used flop, may stay there)
        if tie_net in self.design.nets:
            allowed = {(name, pin) for name, _ in expected if name in self.design.components
                       for pin in self.master(name).signal_pins("INPUT")}
            allowed |= {(tie, pin) for pin in (self.master(tie).signal_pins("OUTPUT") if tie in found else [])}
            for instance, pin in self.design.nets[tie_net]:
                if (instance, pin) not in allowed:
                    self.faults.append(f"{tie_net}: other load {instance}/{pin}")
        return found

    def used_cell(self, name, master, tie_net):
        inputs = [pin for pin in master.signal_pins("INPUT") if master.pins[pin][1] != "CLOCK"]
        if all(self.design.pin_net.get((name, pin)) == tie_net for pin in inputs):
            self.faults.append(f"{name}: listed as used, but every input is still on {tie_net}")
        loaded = False
        for pin in master.signal_pins("OUTPUT"):
            net = self.design.pin_net.get((name, pin))
            if net and any(self.is_load(i, p) for i, p in self.others(net, name, pin)):
                loaded = True
        if not loaded:
            self.faults.append(f"{name}: listed as used, but its output drives no load")

    def dead_cells(self, spares):
        """Cells other than spares whose every output drives nothing."""
        dead = []
        for name in self.design.components:
            if name in spares:
                continue
            master = self.master(name)
            outputs = master.signal_pins("OUTPUT") + master.signal_pins("INOUT")
            if not outputs:
                continue
            used = False
            for pin in outputs:
                net = self.design.pin_net.get((name, pin))
                if net and any(self.is_load(i, p) for i, p in self.others(net, name, pin)):
                    used = True
                    break
            if not used:
                dead.append(name)
        return dead


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", help="build folder whose final layout of the level is read")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", help="a DEF to check instead of the level's final layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells, macros and blocks")
    parser.add_argument("--cells", required=True, help="cluster contents: function and master per line")
    parser.add_argument("--plan", required=True, help="the level's distance and grids of clusters")
    parser.add_argument("--tie-master", default=TIE_MASTER)
    parser.add_argument("--used", help="spares that a change in metal has used, one name a line")
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    name = args.level.removeprefix("lrb_")
    check = f"spares_{name}"
    key = f"spares_{name}_"
    faults = []
    notes = []
    unmeasured = [(key + "worst_distance_um", "unmeasured")]
    path = args.layout
    if path is None:
        if not args.build:
            figures.finish(args.figures, check, unmeasured, ["no --build or --def given"])
        path = os.path.join(layout.results_dir(args.build, args.level), "6_final.def")
    if not args.lef:
        figures.finish(args.figures, check, unmeasured, ["no LEF given"])
    try:
        functions, clusters, limit = read_plan(args.cells, args.plan)
        masters = read_lef(args.lef)
        if args.tie_master not in masters:
            raise ValueError(f"no LEF for the tie cell {args.tie_master}")
        design = read_def(path)
        checker = Checker(design, masters)
        used = []
        for number, fields in (read_list(args.used) if args.used else []):
            if len(fields) != 1:
                raise ValueError(f"{args.used}:{number}: one spare name a line")
            used.append(fields[0])
        for name in used:
            if not re.fullmatch(r"spare_\d\d_\w+", name) or name not in design.components:
                checker.faults.append(f"{name}: listed as used, but no such spare in the layout")

        # clusters
        spares = set()
        for index in range(clusters):
            spares.update(checker.cluster(f"spare_{index:02d}", functions, args.tie_master, used))
        for instance in design.components:
            if instance.startswith("spare_") and instance not in spares:
                checker.faults.append(f"{instance}: named as a spare but not in the plan")
                spares.add(instance)

        # dead cells
        dead = checker.dead_cells(spares)
        for instance in dead:
            checker.faults.append(f"{instance}: dead cell ({design.components[instance][0]}), no output has a load")

        # standard cells and their distance to the nearest spare of each function
        cells = []
        cell_names = []
        for instance, (master_name, location) in design.components.items():
            master = masters[master_name]
            if instance in spares or master.kind != "CORE" or master.subclass in PHYSICAL_SUBCLASSES:
                continue
            if location is None:
                checker.faults.append(f"{instance}: not placed")
                continue
            cells.append(checker.centre(instance))
            cell_names.append(instance)
        if not cells:
            raise ValueError(f"{path}: no placed standard cells")
        points = numpy.array(cells)
        distances = {}
        for function, _ in functions:
            sites = [checker.centre(f"spare_{index:02d}_{function}") for index in range(clusters)
                     if f"spare_{index:02d}_{function}" in spares
                     and design.components[f"spare_{index:02d}_{function}"][1] is not None]
            if not sites:
                checker.faults.append(f"{function}: no spare placed, distance unmeasured")
                distances[function] = None
                continue
            nearest = numpy.full(len(points), numpy.inf)
            for x, y in sites:
                nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
            worst = int(numpy.argmax(nearest))
            distances[function] = (float(nearest[worst]), cell_names[worst])
            if nearest[worst] > limit:
                checker.faults.append(f"{function}: {nearest[worst]:.1f} um from {cell_names[worst]} to the nearest "
                                      f"spare, over the plan's {limit:g} um")
        # The plan's distance is a property of the base layers and is judged
        # on every spare site; the distance to the nearest spare still unused
        # is given for the next change.
        remaining = {}
        for function, _ in functions:
            sites = [checker.centre(f"spare_{index:02d}_{function}") for index in range(clusters)
                     if f"spare_{index:02d}_{function}" in spares and f"spare_{index:02d}_{function}" not in used
                     and design.components[f"spare_{index:02d}_{function}"][1] is not None]
            if not sites:
                remaining[function] = None
                continue
            nearest = numpy.full(len(points), numpy.inf)
            for x, y in sites:
                nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
            remaining[function] = float(nearest.max())
        faults += checker.faults
    except (ValueError, OSError, KeyError, IndexError) as error:
        figures.finish(args.figures, check, unmeasured, [f"cannot be checked: {error}"])

    # figures and table
    counts = {}
    area = 0.0
    for instance in spares:
        master = masters[design.components[instance][0]]
        counts[master.name] = counts.get(master.name, 0) + 1
        area += master.width * master.height
    measured = [value[0] for value in distances.values() if value]
    worst = max(measured) if len(measured) == len(functions) else None
    values = [(key + "clusters", clusters), (key + "cells", len(spares)), (key + "area_um2", f"{area:.2f}")]
    values += [(f"{key}cells_{master}", count) for master, count in sorted(counts.items())]
    values += [(f"{key}distance_um_{function}", f"{distances[function][0]:.1f}" if distances[function] else "unmeasured")
               for function, _ in functions]
    values += [(key + "used", len(used)), (key + "unused", len(spares) - len(used))]
    values += [(f"{key}unused_distance_um_{function}", f"{remaining[function]:.1f}" if remaining.get(function) else "none left")
               for function, _ in functions if any(name.endswith("_" + function) for name in used)]
    values += [(key + "worst_distance_um", f"{worst:.1f}" if worst is not None else "unmeasured"),
               (key + "distance_limit_um", f"{limit:g}"), (key + "standard_cells", len(cells)),
               (key + "dead_cells", len(dead))]
    print(f"{args.level}: {clusters} clusters planned, {len(spares)} spare cells, {area:.2f} um2, limit {limit:g} um")
    print(f"{'function':<10} {'master':<22} {'cells':>5} {'distance um':>12}  farthest cell")
    for function, master_name in functions:
        present = sum(1 for index in range(clusters) if f"spare_{index:02d}_{function}" in spares)
        distance, farthest = distances[function] or (math.nan, "-")
        print(f"{function:<10} {master_name:<22} {present:>5} {distance:>12.1f}  {farthest}")
    if used:
        print(f"used by a change in metal ({len(used)}): {' '.join(used)}")
        for function, _ in functions:
            if any(name.endswith("_" + function) for name in used):
                value = remaining.get(function)
                print(f"  {function}: nearest unused spare at most {value:.1f} um away" if value
                      else f"  {function}: no unused spare left")
    notes.append(f"layout {path}")
    figures.finish(args.figures, check, values, faults, notes)


if __name__ == "__main__":
    main()
