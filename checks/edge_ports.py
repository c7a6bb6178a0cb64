#!/usr/bin/env python3
"""Buffers behind the top's ports that meet a lane pin directly."""

import argparse
import os
import re

import figures
import netlist
from flat_timing import stale_layouts

KINDS = ("dec", "scan", "ren")
# A port buffer is any non-inverting buffer cell, the kit's HB delay cells
# among them: hold repair in the lane may leave one of those as the only
# cell behind a pin, and the sign-off command's own port-buffer check takes
# it as a buffer too.
BUFFER = re.compile(r"(BUF|HB\d)")


def connections(module):
    """Every instance pin on each net of a module, by the net's root."""
    found = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                found.setdefault(module.find(bit), []).append((cell, name, pin, position, len(bits)))
    return found


def port_nets(module):
    found = {}
    for port in module.ports:
        for bit in module.bits(port):
            found.setdefault(module.find(bit), []).append(bit)
    return found


def lane_bit(lane, pin, position, width):
    """The lane port bit on one position of an instance connection, or None."""
    if lane.ports.get(pin) is None or width != len(lane.bits(pin)):
        return None
    return lane.bits(pin)[position]


def pin_name(lane, hit):
    name, pin, position, width = hit
    return f"{name}/{lane_bit(lane, pin, position, width) or pin}"


def lane_fault(lane, lane_pins, lane_ports, bit):
    """Why the lane's port bit is not buffered by one buffer alone, or None."""
    port = bit.split("[")[0]
    direction = lane.ports.get(port)
    if direction not in ("input", "output") or bit not in lane.bits(port):
        return f"has no port {bit}"
    net = lane.find(bit)
    others = [other for other in lane_ports.get(net, []) if other != bit]
    if others:
        return f"joins {bit} to port {', '.join(others)}"
    pins = lane_pins.get(net, [])
    wanted = "A" if direction == "input" else "Y"
    if len(pins) == 1:
        cell, name, pin = pins[0][:3]
        if BUFFER.match(cell) and pin == wanted:
            return None
    found = ", ".join(f"{name}/{pin} ({cell})" for cell, name, pin, *_ in pins) or "nothing"
    if direction == "input":
        return f"{bit} meets {found}, not one buffer input alone"
    return f"{bit} is on {found}, not driven by one buffer alone"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--top", default="lrb_top")
    parser.add_argument("--block", default="lrb_lane")
    parser.add_argument("--top-netlist", help="netlist of the top (default the sign-off layout's final.v)")
    parser.add_argument("--block-netlist", help="netlist of the block (default the sign-off layout's final.v)")
    parser.add_argument("--saved-copy", action="store_true",
                        help="the sign-off folders are saved copies whose layouts may have been rebuilt since")
    args = parser.parse_args()

    faults = []
    notes = []
    values = []

    # netlists
    paths = {}
    for level, given in ((args.top, args.top_netlist), (args.block, args.block_netlist)):
        if given:
            paths[level] = given
            notes.append(f"{level} from {given}, not compared with the current layout")
            continue
        folder = os.path.join(args.build, "signoff", level)
        paths[level] = os.path.join(folder, "layout", "final.v")
        changed = stale_layouts(args.root, folder)
        if changed and not args.saved_copy:
            faults.append(f"{level}: sign-off output in {folder} is not of the current layout: " + ", ".join(changed))
        if changed and args.saved_copy:
            notes.append(f"{level} from {paths[level]}, not compared with the current layout")
        else:
            notes.append(f"{level} from {paths[level]}")
    modules = {}
    for level, path in paths.items():
        if not os.path.exists(path):
            faults.append(f"{level}: {path} is missing")
            continue
        try:
            found = netlist.read([path])
        except (OSError, ValueError) as error:
            faults.append(f"{level}: {path} can't be read: {error}")
            continue
        if level not in found:
            faults.append(f"{level}: {path} holds no module {level}")
            continue
        modules[level] = found[level]
    if len(modules) != 2:
        figures.finish(args.figures, "edge_ports", [("edge_ports_checked", "unmeasured")], faults, notes)
    top = modules[args.top]
    lane = modules[args.block]
    top_pins = connections(top)
    top_ports = port_nets(top)
    lane_pins = connections(lane)
    lane_ports = port_nets(lane)

    # top ports that meet a lane pin
    counts = dict.fromkeys(KINDS, 0)
    unbuffered = []
    lanes = set()
    for port in top.port_order:
        for bit in top.bits(port):
            net = top.find(bit)
            pins = top_pins.get(net, [])
            lane_hits = [(name, pin, position, width) for cell, name, pin, position, width in pins
                         if cell == args.block]
            if not lane_hits:
                continue
            kind = port.split("_")[0]
            if kind not in counts:
                faults.append(f"{bit} meets a lane pin but is not a dec, scan or ren port")
                continue
            counts[kind] += 1
            cells = [f"{name}/{pin} ({cell})" for cell, name, pin, *_ in pins if cell != args.block]
            others = [other for other in top_ports.get(net, []) if other != bit]
            if cells or others or len(lane_hits) > 1:
                also = cells + [f"port {other}" for other in others] + [pin_name(lane, hit) for hit in lane_hits[1:]]
                unbuffered.append(f"{bit}: meets {pin_name(lane, lane_hits[0])} and also {', '.join(also)}")
                continue
            name, pin, position, width = lane_hits[0]
            lanes.add(name)
            target = lane_bit(lane, pin, position, width)
            if target is None:
                size = len(lane.bits(pin)) if pin in lane.ports else 0
                faults.append(f"{bit}: {name}/{pin} can't be resolved, the connection has {width} bits and "
                              f"{args.block} has " + (f"{size}" if size else "no such port"))
                continue
            problem = lane_fault(lane, lane_pins, lane_ports, target)
            if problem:
                unbuffered.append(f"{bit}: {name} {problem}")

    # results
    checked = sum(counts.values())
    values += [(f"edge_ports_{kind}", counts[kind]) for kind in KINDS]
    values += [("edge_ports_checked", checked), ("edge_ports_lanes", len(lanes)),
               ("edge_ports_unbuffered", len(unbuffered))]
    if checked == 0:
        faults.append(f"no port of {args.top} meets a pin of {args.block}")
    faults += [f"not buffered: {problem}" for problem in unbuffered]
    figures.finish(args.figures, "edge_ports", values, faults, notes)


if __name__ == "__main__":
    main()
