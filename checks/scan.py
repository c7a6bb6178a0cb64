#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import json
import os
import re
import shlex
import subprocess
from collections import deque

import figures
import layout
import netlist

CLOCKS = ("clk", "hclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "hresetn")


class Design:
    """The netlist's hierarchy, with the loads of every net."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.outputs = {}
        self.by_name = {module.name: {entry[1]: entry for entry in module.instances} for module in modules.values()}
        self.paths = {}
        for module in modules.values():
            loads = {}
            for index, (cell, _, pins) in enumerate(module.instances):
                for pin, bits in pins.items():
                    for position, bit in enumerate(bits):
                        loads.setdefault(module.find(bit), []).append((index, pin, position))
            self.loads[module.name] = loads
            outputs = {}
            for port, direction in module.ports.items():
                if direction == "output":
                    for bit in module.bits(port):
                        outputs.setdefault(module.find(bit), []).append(bit)
            self.outputs[module.name] = outputs

    def module_at(self, path):
        if path not in self.paths:
            module = self.modules[self.top]
            for name in path:
                module = self.modules[self.by_name[module.name][name][0]]
            self.paths[path] = module
        return self.paths[path]

    def instance_at(self, path, index):
        module = self.module_at(path)
        return module.instances[index]

    def targets(self, path, net, parity):
        """Scan inputs and top-level outputs that a net reaches through buffers.

        Returns a list of ("flop", path, index, parity) and ("port", bit, parity).
        """
        found = []
        queue = deque([(path, net, parity)])
        seen = set()
        while queue:
            path, net, parity = queue.popleft()
            module = self.module_at(path)
            net = module.find(net)
            if (path, net) in seen:
                continue
            seen.add((path, net))
            for index, pin, position in self.loads[module.name].get(net, []):
                cell, name, pins = module.instances[index]
                if cell in self.modules:
                    child = self.modules[cell]
                    if child.ports.get(pin) == "input":
                        queue.append((path + (name,), child.bits(pin)[position], parity))
                elif cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", path, index, parity))
                elif pin == "A" and re.match(r"(BUF|HB)", cell) and pins.get("Y"):
                    queue.append((path, pins["Y"][0], parity))
                elif pin == "A" and re.match(r"(INV|CKINV)", cell) and pins.get("Y"):
                    queue.append((path, pins["Y"][0], parity ^ 1))
            for bit in self.outputs[module.name].get(net, []):
                if not path:
                    # Functional outputs driven by a chain flop are not part of the chain.
                    if bit.startswith("scan_out["):
                        found.append(("port", bit, parity))
                    continue
                parent = self.module_at(path[:-1])
                _, _, pins = self.by_name[parent.name][path[-1]]
                port = bit.split("[")[0]
                position = module.bits(port).index(bit)
                if port in pins and position < len(pins[port]):
                    queue.append((path[:-1], pins[port][position], parity))
        return found

    def trace(self, chain):
        """Follow one chain from scan_in to scan_out: (flops, inversions, faults)."""
        flops = []
        parity = 0
        net = f"scan_in[{chain}]"
        path = ()
        visited = set()
        while True:
            targets = self.targets(path, net, parity)
            where = "scan_in" if not flops else "/".join(flops[-1])
            if not targets:
                return flops, parity, [f"chain {chain} stops after {len(flops)} flops: {where} reaches no scan input"]
            if len(targets) > 1:
                return flops, parity, [f"chain {chain} forks after {len(flops)} flops at {where}"]
            target = targets[0]
            if target[0] == "port":
                if target[1] != f"scan_out[{chain}]":
                    return flops, parity, [f"chain {chain} ends at {target[1]}"]
                return flops, target[2], []
            _, path, index, parity = target
            cell, name, pins = self.instance_at(path, index)
            key = path + (name,)
            if key in visited:
                return flops, parity, [f"chain {chain} loops at {'/'.join(key)}"]
            visited.add(key)
            flops.append(key)
            # SDFH has only QN, so every stage inverts.
            parity ^= 1
            if not pins.get("QN"):
                return flops, parity, [f"chain {chain}: {'/'.join(key)} has no QN connection"]
            net = pins["QN"][0]

    def scan_flops(self, path=()):
        """Count scan flops below a path: (flops for the chains, spare flops)."""
        module = self.module_at(path)
        flops = 0
        spares = 0
        for cell, name, _ in module.instances:
            if cell in self.modules:
                inner, inner_spares = self.scan_flops(path + (name,))
                flops += inner
                spares += inner_spares
            elif cell.startswith("SDF"):
                # Spare flops are kept off the chains with their scan pins
                # tied, so a change in metal only that takes one leaves
                # every chain as it is.
                if name.startswith("spare_"):
                    spares += 1
                else:
                    flops += 1
        return flops, spares


def write_bench(design, lengths, inversions, work, shifts):
    top = design.modules[design.top]
    with open(os.path.join(work, "scan_chains.svh"), "w") as handle:
        chains = len(lengths)
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int SHIFTS = {shifts};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(p) for p in inversions)}}};\n")

    with open(os.path.join(work, "scan_dut.svh"), "w") as handle:
        connections = []
        for port in top.port_order:
            direction = top.ports[port]
            width = ""
            if port in top.ranges:
                msb, lsb = top.ranges[port]
                width = f"[{msb}:{lsb}] "
            if port == "scan_in":
                value = "chain_in"
            elif port in CLOCKS:
                value = "shift_clk"
            elif port in HELD_HIGH:
                value = "'1"
            else:
                value = "'0"
            if direction == "input":
                handle.write(f"wire {width}{port} = {value};\n")
            else:
                handle.write(f"wire {width}{port};\n")
            connections.append(f"  .{port}({port})")
        handle.write(f"assign chain_out = scan_out;\n\n{design.top} dut (\n")
        handle.write(",\n".join(connections))
        handle.write("\n);\n")


def break_netlist(design, source, case, output):
    """Write a copy of the netlist with the case's edit on one chain's flop."""
    flops, _, faults = design.trace(case["chain"])
    if faults or len(flops) <= case["position"]:
        raise ValueError(f"chain {case['chain']} cannot take the case's edit: {faults}")
    path = flops[case["position"]]
    if len(path) != 1:
        raise ValueError("the case's flop must be in the top module of the netlist")
    name = path[0]
    text = open(source).read()
    start = text.find(f"\\{name} ") if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else \
        re.search(rf"\s{re.escape(name)}\s*\(", text).start()
    end = text.index(");", start)
    instance = text[start:end]
    pin = case["pin"]
    edited = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({case['net']})", instance, count=1)
    if edited == instance:
        raise ValueError(f"{name} has no pin {pin}")
    open(output, "w").write(text[:start] + edited + text[end:])
    return "/".join(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", required=True, help="level whose latest layout is checked")
    parser.add_argument("--block", action="append", default=[], help="hardened level inside it, from its own latest layout")
    parser.add_argument("--netlist", help="a netlist to check instead of the level's export")
    parser.add_argument("--case", help="bad-input case: an edit that breaks one chain of the level's netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--cells", required=True, help="cell models of every flavour")
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR"))
    parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    name = args.level.removeprefix("lrb_")
    check = f"scan_{name}"
    faults = []
    notes = []
    values = [(f"scan_{name}_failing_chains", "unmeasured")]
    os.makedirs(args.work, exist_ok=True)
    export_dir = os.path.join(args.build, "checks", "export")

    # netlists: the level's and every hardened block's
    try:
        if args.netlist:
            level_netlist = args.netlist
            stage = "given"
        else:
            stage, prefix = layout.export(args.build, args.level, export_dir, args.timer)
            level_netlist = prefix + ".v"
        sources = [level_netlist]
        for block in args.block:
            block_stage, prefix = layout.export(args.build, block, export_dir, args.timer)
            sources.append(prefix + ".v")
            notes.append(f"{block} from {block_stage}")
        design = Design(netlist.read(sources), args.level)
    except (RuntimeError, ValueError, OSError, KeyError) as error:
        figures.finish(args.figures, check, values, [str(error)])
    if stage not in ("6_final", "given"):
        notes.append(f"{args.level} from {stage}, since the final layout does not exist yet")

    if args.case:
        case = json.load(open(args.case))
        broken = os.path.join(args.work, os.path.basename(level_netlist))
        flop = break_netlist(design, level_netlist, case, broken)
        notes.append(f"case {os.path.basename(args.case)}: {flop} pin {case['pin']} on {case['net']}")
        sources[0] = broken
        design = Design(netlist.read(sources), args.level)

    # chains from the netlist
    top = design.modules[args.level]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        figures.finish(args.figures, check, values, [f"{args.level} has no scan_in or scan_out port"])
    chains = len(top.bits("scan_in"))
    lengths = []
    inversions = []
    traced = 0
    for chain in range(chains):
        flops, parity, chain_faults = design.trace(chain)
        faults += chain_faults
        traced += len(flops)
        lengths.append(len(flops))
        inversions.append(parity)
    total, spares = design.scan_flops()
    if traced < total:
        faults.append(f"{total - traced} of {total} scan flops are on no chain")
    elif traced > total:
        faults.append(f"{traced - total} spare flops are on a chain")

    # shift simulation
    # Every chain is filled and emptied at least once: twice the longest
    # chain, and a few more so that the shortest get extra bits.
    shifts = 2 * max(lengths + [1]) + 16
    write_bench(design, lengths, inversions, args.work, shifts)
    file_list = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.work)}\n")
        handle.write(f"-v {os.path.abspath(args.cells)}\n")
        handle.write(os.path.join(args.root, "tb", "models", "fakeram_32x46.sv") + "\n")
        for source in sources:
            handle.write(os.path.abspath(source) + "\n")
        handle.write(os.path.join(args.root, "tb", "scan", "scan_shift_tb.sv") + "\n")
    if not args.simulator:
        figures.finish(args.figures, check, values, faults + ["no simulator command given (CHECK_SIMULATOR)"], notes)
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_shift_tb", "-nospecify",
                                              "--seed", str(args.seed)]
    log = os.path.join(args.work, "simulation.log")
    try:
        result = subprocess.run(command, cwd=args.work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=3600)
        output = result.stdout
        open(log, "w").write(output)
    except (OSError, subprocess.TimeoutExpired) as error:
        figures.finish(args.figures, check, values, faults + [f"simulation did not run: {error}"], notes)

    results = {}
    for line in output.splitlines():
        match = re.match(r"CHAIN (\d+) length (\d+) invert (\d) compared (\d+) mismatches (\d+) unknown (\d+)$", line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    failing = set()
    for chain in range(chains):
        if chain not in results:
            faults.append(f"chain {chain}: no result from the simulation (see {log})")
            failing.add(chain)
            continue
        _, _, compared, mismatches, unknowns = results[chain]
        if compared == 0 or mismatches or unknowns or lengths[chain] == 0:
            failing.add(chain)
            faults.append(f"chain {chain} ({lengths[chain]} flops, {inversions[chain]} inverted): "
                          f"{mismatches} of {compared} bits wrong, {unknowns} unknown")
    if result.returncode != 0 and not failing:
        faults.append(f"simulator exited {result.returncode} (see {log})")
    for chain_fault in faults:
        match = re.match(r"chain (\d+)", chain_fault)
        if match:
            failing.add(int(match.group(1)))

    values = [(f"scan_{name}_stage", stage), (f"scan_{name}_chains", chains),
              (f"scan_{name}_flops", total), (f"scan_{name}_spare_flops", spares),
              (f"scan_{name}_chained_flops", traced),
              (f"scan_{name}_longest_chain", max(lengths + [0])),
              (f"scan_{name}_inverting_chains", sum(inversions)),
              (f"scan_{name}_shift_cycles", shifts),
              (f"scan_{name}_failing_chains", len(failing))]
    figures.finish(args.figures, check, values, faults, notes)


if __name__ == "__main__":
    main()
