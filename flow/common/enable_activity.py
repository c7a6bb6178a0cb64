#!/usr/bin/env python3
"""Load and change activity of every register bank over the workload's replay window."""

import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

FLIP_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"}
LEVEL_FILES = {"lrb_lane.sv", "lrb_lane_map.sv", "lrb_lane_skid.sv"}
BENCH_FIGURES = ("FIGURE cycles", "FIGURE replay_uops_per_cycle", "replayed")


def fail(message):
    print(f"enable_activity: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=None, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    if result.returncode != 0:
        fail(f"{command[0]} failed, see {log}")


# black boxes

def write_blackboxes(rtl, cells, path):
    """Port lists of the kit cells that the RTL instantiates, without their timing."""
    wanted = set()
    for source in rtl:
        wanted |= set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", Path(source).read_text()))
    text = Path(cells).read_text()
    stubs = []
    for name in sorted(wanted):
        match = re.search(rf"^module {name}\b.*?;\n((?:\s*(?:input|output|inout)\b[^;]*;\n)+)", text, re.M)
        if not match:
            fail(f"no model of {name} in {cells}")
        header = re.search(rf"^module {name}\b[^;]*;", text, re.M).group(0)
        stubs.append(f"(* blackbox *)\n{header}\n{match.group(1)}endmodule\n")
    Path(path).write_text("".join(stubs))


# elaborated registers

class Netlist:
    def __init__(self, path):
        module = json.loads(Path(path).read_text())["modules"]
        self.top = next(m for m in module.values() if m["attributes"].get("top"))
        self.names = collections.defaultdict(list)
        for name, net in self.top["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, net, None))
        self.drivers = {}
        for name, cell in self.top["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.drivers[bit] = (name, cell, port)

    def reference(self, bit, rank=None):
        """A Verilog expression for one bit, by one of its public names."""
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit in ("x", "z"):
            return "1'b0"
        candidates = self.names.get(bit)
        if not candidates:
            return None
        name, index, net, _ = min(candidates, key=lambda c: ((rank(c[0]) if rank else 0), -c[0].count("."), len(c[0])))
        return name, index, net

    def expression(self, bit, rank=None):
        found = self.reference(bit, rank)
        if found is None or isinstance(found, str):
            return found
        name, index, net = found
        escaped = name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
        width = len(net["bits"])
        offset = net.get("offset", 0)
        if width == 1 and offset == 0 and not net.get("upto"):
            return escaped
        position = offset + (width - 1 - index if net.get("upto") else index)
        return f"{escaped}[{position}]"


class Sources:
    """Instances of each RTL module and the registers each always block assigns."""

    def __init__(self, rtl):
        self.lines, self.instances, self.files = {}, {}, {}
        for source in rtl:
            text = Path(source).read_text()
            file = os.path.basename(source)
            self.lines[file] = text.splitlines()
            module = re.search(r"^module\s+(\w+)", text, re.M)
            if module:
                self.files[module.group(1)] = file
                self.instances[file] = dict(
                    (instance, kind) for kind, instance in re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\(", text, re.M))

    def scope_file(self, scope, top="lrb_top"):
        file = self.files[top]
        for segment in scope.split(".") if scope else []:
            kind = self.instances.get(file, {}).get(re.sub(r"\[\d+\]$", "", segment))
            if kind in self.files:
                file = self.files[kind]
            elif kind:
                return None
        return file

    def assigned(self, file, line):
        lines = self.lines.get(file, [])
        if not 0 < line <= len(lines):
            return set()
        indent = len(lines[line - 1]) - len(lines[line - 1].lstrip())
        block = [lines[line - 1]]
        for text in lines[line:]:
            depth = len(text) - len(text.lstrip())
            if text.strip() and depth <= indent:
                if text.strip().startswith("end"):
                    block.append(text)
                break
            block.append(text)
        return set(re.findall(r"(\w+)\s*(?:\[[^]]*\]\s*)*<=", "\n".join(block)))


def scope_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def bank_key(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"^u_lane\d+\.", "", name))


def registers(netlist, rtl):
    """Every flip-flop cell with its bank, clock, gate and load condition."""
    sources = Sources(rtl)
    gate_enables = clock_gate_enables(rtl)
    ports = {port["bits"][0]: name for name, port in netlist.top["ports"].items() if len(port["bits"]) == 1}
    found = []
    for cell_name, cell in netlist.top["cells"].items():
        if cell["type"] not in FLIP_FLOPS:
            if "dff" in cell["type"] or "latch" in cell["type"] or "dlatch" in cell["type"]:
                fail(f"register cell {cell_name} of type {cell['type']} is not counted")
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        source = cell["attributes"].get("src", "").split("|")[0]
        file = os.path.basename(source.split(":")[0]) if source else None
        targets = sources.assigned(file, int(source.split(":")[1].split(".")[0])) if file else set()

        # The register's own name is the one declared in the module of its
        # always block and assigned there, rather than a port it drives.
        def rank(name):
            own = sources.scope_file(scope_of(name)) == file
            assigned = re.sub(r"\[\d+\]$", "", name.rsplit(".", 1)[-1]) in targets
            return 0 if own and assigned else 1 if own else 2

        first = netlist.reference(connections["Q"][0], rank if file else None)
        if first is None or isinstance(first, str):
            fail(f"register cell {cell_name} has no named output")
        name = first[0]
        file = file or sources.scope_file(scope_of(name))
        if file is None:
            fail(f"no RTL module for the scope of {name}")

        load = "1'b1"
        if cell["type"] in ("$dffe", "$sdffe", "$sdffce", "$adffe"):
            enable = netlist.expression(connections["EN"][0])
            if int(parameters.get("EN_POLARITY", "1"), 2) == 0:
                enable = f"!{enable}"
            load = enable
            if cell["type"] == "$sdffe":
                reset = netlist.expression(connections["SRST"][0])
                active = reset if int(parameters.get("SRST_POLARITY", "1"), 2) else f"!{reset}"
                load = f"({enable}) || ({active})"

        clock_bit = connections["CLK"][0]
        clock = netlist.expression(clock_bit)
        root, root_bit, gate = clock, clock_bit, None
        driver = netlist.drivers.get(clock_bit)
        if driver and driver[1]["type"].startswith("ICG"):
            gate_cell = driver[0]
            root_bit = driver[1]["connections"]["CLK"][0]
            root = netlist.expression(root_bit)
            wrapper = re.sub(r"\.u_cell$", "", gate_cell)
            instance = wrapper.rsplit(".", 1)[-1]
            gate_file = sources.scope_file(scope_of(wrapper))
            gate = (re.sub(r"^u_lane\d+\.", "", wrapper), gate_enables.get((gate_file, instance), "?"))
        elif driver:
            fail(f"clock of {cell_name} comes from {driver[1]['type']}, which the count does not know")

        bits = []
        for bit in connections["Q"]:
            expression = netlist.expression(bit, rank if targets else None)
            if expression is None:
                fail(f"a bit of {cell_name} has no name")
            bits.append(expression)
        found.append({
            "cell": cell_name, "type": cell["type"], "name": name, "file": file,
            "level": "lrb_lane" if file in LEVEL_FILES else "lrb_top",
            "lane": (re.match(r"u_lane(\d+)\.", name) or [None, None])[1],
            "bank": bank_key(name), "clock": clock, "root": root, "gate": gate,
            "root_port": ports.get(root_bit),
            "load": load, "bits": bits,
        })
    return found


def clock_gate_enables(rtl):
    """The enable expression of each clock gate wrapper, from the RTL text."""
    enables = {}
    for source in rtl:
        text = Path(source).read_text()
        for match in re.finditer(r"lrb_clock_gate\s+(\w+)\s*\((.*?)\);", text, re.S):
            enable = re.search(r"\.enable\((.*?)\),\s*\n", match.group(2), re.S)
            if enable:
                enables[(os.path.basename(source), match.group(1))] = " ".join(enable.group(1).split())
    return enables


# probe

def write_probe(found, path, bind_path):
    """A probe bound into the top that counts loads at each register's own clock
    edge and changes at each root clock edge, inside the window given in ns."""
    clocks = sorted({r["clock"] for r in found} | {r["root"] for r in found})
    clock_index = {c: i for i, c in enumerate(clocks)}
    roots = sorted({r["root"] for r in found})
    groups = sorted({(r["root"], r["clock"], r["load"], r["name"]) for r in found})
    group_index = {g: n for n, g in enumerate(groups)}
    for register in found:
        register["group"] = group_index[(register["root"], register["clock"], register["load"], register["name"])]
    order = sorted(range(len(found)), key=lambda i: found[i]["group"])
    bit_base, position = {}, 0
    root_range = {}
    for i in order:
        root = found[i]["root"]
        start = position
        bit_base[i] = position
        position += len(found[i]["bits"])
        low, _ = root_range.get(root, (start, start))
        root_range[root] = (low, position)
    total_bits = position

    lines = [
        "module enable_activity_probe (",
        f"  input logic [{len(clocks) - 1}:0] clocks,",
        f"  input logic [{len(found) - 1}:0] load,",
        f"  input logic [{total_bits - 1}:0] q",
        ");",
        "",
        "  real from_ns = -1.0;",
        "  real to_ns = -1.0;",
        "  int window_low = -1;",
        "  int window_high = -1;",
        f"  int load_count [{len(found)}];",
        f"  int change_count [{total_bits}];",
        f"  int edge_count [{len(roots)}];",
        f"  int group_change_count [{len(groups)}];",
        "  real edge_time [$];",
        "",
        "  initial begin",
        "    void'($value$plusargs(\"enable_from_ns=%f\", from_ns));",
        "    void'($value$plusargs(\"enable_to_ns=%f\", to_ns));",
        "    void'($value$plusargs(\"enable_low=%d\", window_low));",
        "    void'($value$plusargs(\"enable_high=%d\", window_high));",
        "  end",
        "",
        "  function automatic bit inside_window();",
        "    return from_ns >= 0.0 && $realtime >= from_ns && $realtime < to_ns;",
        "  endfunction",
        "",
        "  // edge times of the bench clock",
        "  always @(posedge lrb_tb.clk)",
        "    edge_time.push_back($realtime);",
        "",
        "  // loads at each register's own clock",
    ]
    by_clock = collections.defaultdict(list)
    for i, register in enumerate(found):
        by_clock[register["clock"]].append(i)
    for clock, cells in by_clock.items():
        lines.append(f"  always @(posedge clocks[{clock_index[clock]}])")
        lines.append("    if (inside_window()) begin")
        for i in cells:
            lines.append(f"      load_count[{i}] += int'(load[{i}]);")
        lines.append("    end")
    group_range = {}
    for i in order:
        start, width = bit_base[i], len(found[i]["bits"])
        low, high = group_range.get(found[i]["group"], (start, start + width))
        group_range[found[i]["group"]] = (min(low, start), max(high, start + width))
    lines += ["", "  // changes between root clock edges"]
    for d, root in enumerate(roots):
        low, high = root_range[root]
        lines += [
            f"  logic [{high - low - 1}:0] previous_{d};",
            f"  bit previous_inside_{d} = 0;",
            f"  always @(posedge clocks[{clock_index[root]}]) begin",
            f"    if (previous_inside_{d}) begin",
            f"      for (int i = 0; i < {high - low}; i++)",
            f"        change_count[{low} + i] += int'(q[{low} + i] != previous_{d}[i]);",
        ]
        for g, group in enumerate(groups):
            if group[0] == root:
                first, last = group_range[g]
                lines.append(f"      group_change_count[{g}] += int'(q[{last - 1}:{first}] != "
                             f"previous_{d}[{last - 1 - low}:{first - low}]);")
        lines += [
            "    end",
            f"    previous_{d} = q[{high - 1}:{low}];",
            f"    previous_inside_{d} = inside_window();",
            f"    if (inside_window())",
            f"      edge_count[{d}]++;",
            "  end",
        ]
    lines += [
        "",
        "  final begin",
        "    int first, last, low, high;",
        "    if (lrb_tb.replay_cycle_at.size() > 0) begin",
        "      first = lrb_tb.replay_cycle_at[0];",
        "      last = lrb_tb.replay_cycle_at[lrb_tb.replay_cycle_at.size() - 1];",
        "      low = first + (last - first) / 4;",
        "      high = last - (last - first) / 4;",
        "      $display(\"ENABLE_ACTIVITY bench_window %0d %0d replay %0d %0d %0d\", low, high, first, last,",
        "               lrb_tb.replay_cycle_at.size());",
        "    end",
        "    if (window_low < 0) begin",
        "      window_low = low;",
        "      window_high = high;",
        "    end",
        "    $display(\"ENABLE_ACTIVITY edges %0d\", edge_time.size());",
        "    if (window_low >= 1 && window_high <= edge_time.size())",
        "      $display(\"ENABLE_ACTIVITY window %0d %0d %.4f %.4f\", window_low, window_high,",
        "               edge_time[window_low - 1], edge_time[window_high - 1]);",
        "    if (from_ns >= 0.0) begin",
    ]
    for d, root in enumerate(roots):
        lines.append(f"      $display(\"ENABLE_ACTIVITY root {d} %0d\", edge_count[{d}]);")
    lines += [
        f"      for (int i = 0; i < {len(found)}; i++)",
        "        $display(\"ENABLE_ACTIVITY load %0d %0d\", i, load_count[i]);",
        f"      for (int i = 0; i < {total_bits}; i++)",
        "        $display(\"ENABLE_ACTIVITY change %0d %0d\", i, change_count[i]);",
        f"      for (int i = 0; i < {len(groups)}; i++)",
        "        $display(\"ENABLE_ACTIVITY group %0d %0d\", i, group_change_count[i]);",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")

    clock_list = ", ".join(reversed(clocks))
    load_list = ",\n    ".join(found[i]["load"] for i in reversed(range(len(found))))
    q_list = ",\n    ".join(b for i in reversed(order) for b in reversed(found[i]["bits"]))
    Path(bind_path).write_text(
        "bind lrb_top enable_activity_probe u_enable_activity (\n"
        f"  .clocks({{{clock_list}}}),\n"
        f"  .load({{\n    {load_list}}}),\n"
        f"  .q({{\n    {q_list}}})\n"
        ");\n")
    return roots, bit_base, len(groups)


# simulation

def simulate(bench, arguments, log):
    result = subprocess.run([str(bench)] + arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).write_text(result.stdout)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        fail(f"the workload did not pass, see {log}")
    return result.stdout


def figures(output):
    found = {}
    for line in output.splitlines():
        for key in BENCH_FIGURES:
            if key == "replayed":
                match = re.search(r"replayed (\d+)", line)
                if match:
                    found[key] = match.group(1)
            elif line.startswith(key):
                found[key] = line.split()[-1]
    return found


# table

def summarize(found, loads, changes, group_changes, bit_base, edges, lanes):
    """Per bank: load and value-change shares by enable, bit toggles, clocking and the spread of its enables."""
    banks = collections.OrderedDict()
    for i, register in enumerate(found):
        key = (register["level"], register["file"], register["bank"])
        bank = banks.setdefault(key, {
            "bits": 0, "load": 0.0, "toggle": 0.0, "groups": collections.defaultdict(int), "gates": set(),
            "mux": False, "plain": False,
        })
        cycles = edges[register["root"]]
        width = len(register["bits"])
        bank["cycles"] = cycles
        bank["bits"] += width
        bank["load"] += loads[i] * width
        bank["toggle"] += sum(changes[bit_base[i] + b] for b in range(width))
        bank["groups"][register["group"]] += width
        bank["group_load"] = bank.get("group_load", {})
        bank["group_load"][register["group"]] = loads[i] / cycles
        if register["gate"]:
            bank["gates"].add(register["gate"])
        if register["load"] != "1'b1":
            bank["mux"] = True
        elif not register["gate"]:
            bank["plain"] = True
    rows = []
    for (level, file, name), bank in banks.items():
        copies = lanes if level == "lrb_lane" else 1
        cycles = bank["cycles"]
        if bank["gates"]:
            gate_names = sorted({g[0].split(".")[-1] for g in bank["gates"]})
            enables = sorted({g[1] for g in bank["gates"]})
            clocking = f"gated ({gate_names[0]}: {enables[0]})" if len(enables) == 1 else \
                f"gated ({len(bank['gates']) // copies} gates)"
            if bank["mux"]:
                clocking += " and mux"
        elif bank["mux"]:
            clocking = "mux" + (" (part every cycle)" if bank["plain"] else "")
        else:
            clocking = "every cycle"
        group_loads = sorted(bank["group_load"].values())
        spread = ""
        if len(group_loads) > copies:
            busy = sum(1 for e in group_loads if e > 0.10)
            spread = (f"{len(group_loads) // copies} enables: min {100 * group_loads[0]:.1f}, median "
                      f"{100 * statistics.median(group_loads):.1f}, max {100 * group_loads[-1]:.1f}, "
                      f"{busy / copies:g} over 10%")
        value_change = sum(group_changes[g] * width for g, width in bank["groups"].items())
        load = bank["load"] / (bank["bits"] * cycles)
        bits = bank["bits"] // copies
        rows.append({
            "level": level, "unit": file.removesuffix(".sv"), "bank": name, "bits": bits,
            "load": 100 * load, "change": 100 * value_change / (bank["bits"] * cycles),
            "toggle": 100 * bank["toggle"] / (bank["bits"] * cycles),
            "weight": bits * load, "clocking": clocking, "entries": spread,
        })
    rows.sort(key=lambda r: (r["level"] != "lrb_lane", -r["weight"], r["unit"], r["bank"]))
    return rows


def print_table(rows, out):
    for level in ("lrb_lane", "lrb_top"):
        out.write(f"\n{level}\n")
        out.write(f"{'unit':<15} {'bank':<42} {'bits':>5} {'load%':>6} {'chg%':>6} {'tgl%':>6} {'bits*load':>9}  "
                  "clocking; enables\n")
        for r in (r for r in rows if r["level"] == level):
            out.write(f"{r['unit']:<15} {r['bank']:<42} {r['bits']:>5} {r['load']:>6.1f} {r['change']:>6.1f} "
                      f"{r['toggle']:>6.1f} {r['weight']:>9.1f}  {r['clocking']}"
                      f"{'; ' + r['entries'] if r['entries'] else ''}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--tb", default="tb", help="folder of the testbench")
    parser.add_argument("--cells", required=True, help="simulation models of the kit cells")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", default="1.0666")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--window", nargs=2, type=int, metavar=("LOW", "HIGH"),
                        help="bench cycles [LOW, HIGH) in place of the bench's own replay window")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep the benches already built in --out")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl_dir, tb_dir = Path(args.rtl).resolve(), Path(args.tb).resolve()
    order = ["lrb_pkg", "lrb_sram_32x46", "lrb_clock_gate", "lrb_sync", "lrb_reset_sync", "lrb_lane_map",
             "lrb_lane_skid", "lrb_lane", "lrb_east_edge", "lrb_ahb_slave", "lrb_regfile", "lrb_capture",
             "lrb_sequencer", "lrb_allocator", "lrb_sessions", "lrb_predictor", "lrb_control", "lrb_top"]
    rtl = [rtl_dir / f"{name}.sv" for name in order]
    listed = {p.name for p in rtl}
    missing = [p.name for p in rtl_dir.glob("*.sv") if p.name not in listed]
    if missing:
        fail(f"RTL files not in the list: {' '.join(missing)}")
    models = sorted((tb_dir / "models").glob("*.sv"))
    bench_sources = models + [tb_dir / "lrb_model.sv", tb_dir / "lrb_tb.sv"]

    # elaboration
    write_blackboxes(rtl, args.cells, out / "blackboxes.v")
    environment = dict(os.environ, ENABLE_OUT=str(out), ENABLE_TOP="lrb_top",
                       ENABLE_BLACKBOXES=" ".join([str(out / "blackboxes.v")] + [str(m) for m in models]),
                       ENABLE_RTL=" ".join(str(p) for p in rtl))
    script = Path(__file__).resolve().with_suffix(".tcl")
    if not (args.reuse and (out / "registers.json").exists()):
        run(["yosys", "-q", "-l", str(out / "elaborate.log"), "-c", str(script)], out / "elaborate.out",
            env=environment)
    netlist = Netlist(out / "registers.json")
    found = registers(netlist, rtl)
    roots, bit_base, group_total = write_probe(found, out / "probe.sv", out / "probe_bind.sv")
    total_bits = sum(len(r["bits"]) for r in found)
    print(f"{len(found)} register cells, {total_bits} bits, {len(roots)} root clocks")

    # benches: the RTL as reference, the elaborated netlist with the probe
    reference_obj, netlist_obj = out / "reference", out / "netlist"
    if not (args.reuse and (reference_obj / "bench").exists() and (netlist_obj / "bench").exists()):
        jobs = []
        for obj, sources in ((reference_obj, [args.cells] + rtl + bench_sources),
                             (netlist_obj, [args.cells, rtl[0], out / "netlist.v"] + bench_sources
                              + [out / "probe.sv", out / "probe_bind.sv"])):
            command = [
                "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                "-DUNIT_DELAY=", "--Mdir", str(obj), "--binary", "--top-module", "lrb_tb", "-o", "bench",
                "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
                "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1", f"-I{rtl_dir}", f"-I{tb_dir / 'models'}", f"-I{tb_dir}",
            ] + [str(s) for s in sources]
            log = open(obj.with_suffix(".build.log"), "w")
            jobs.append((obj, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
        for obj, job in jobs:
            if job.wait() != 0:
                fail(f"the bench build failed, see {obj.with_suffix('.build.log')}")

    plusargs = [f"+verilator+seed+{args.seed}", f"+test={args.test}", f"+period_ns={args.period_ns}"]
    reference = simulate(reference_obj / "bench", plusargs, out / "reference.log")
    first = simulate(netlist_obj / "bench", plusargs
                     + ([f"+enable_low={args.window[0]}", f"+enable_high={args.window[1]}"] if args.window else []),
                     out / "netlist_window.log")
    if figures(reference) != figures(first) or len(figures(reference)) != len(BENCH_FIGURES):
        fail(f"the netlist bench does not repeat the RTL's figures: {figures(reference)} against {figures(first)}")

    # window
    bench_window = re.search(r"ENABLE_ACTIVITY bench_window (\d+) (\d+) replay (\d+) (\d+) (\d+)", first)
    window = re.search(r"ENABLE_ACTIVITY window (\d+) (\d+) ([\d.]+) ([\d.]+)", first)
    if not window:
        fail("the window is not inside the run (no bench replay window, or an edge past the run's last)")
    low, high = int(window.group(1)), int(window.group(2))
    if high <= low:
        fail(f"empty window [{low}, {high})")
    from_ns = float(window.group(3)) - 0.0005
    to_ns = float(window.group(4)) - 0.0005

    second = simulate(netlist_obj / "bench", plusargs + [
        f"+enable_low={low}", f"+enable_high={high}", f"+enable_from_ns={from_ns:.4f}", f"+enable_to_ns={to_ns:.4f}"],
        out / "netlist_count.log")
    if figures(second) != figures(reference):
        fail("the counting run does not repeat the RTL's figures")
    edges = {}
    root_port = {r["root"]: r["root_port"] for r in found}
    for d, root in enumerate(roots):
        match = re.search(rf"ENABLE_ACTIVITY root {d} (\d+)", second)
        if not match or int(match.group(1)) == 0:
            fail(f"no edges of {root_port[root] or root} inside the window")
        edges[root] = int(match.group(1))
    core = next((r for r in roots if root_port[r] == "clk"), None)
    if core is None:
        fail("no register on the core clock")
    if edges[core] != high - low:
        fail(f"{edges[core]} core clock edges counted in a window of {high - low} cycles")
    loads = {int(a): int(b) for a, b in re.findall(r"ENABLE_ACTIVITY load (\d+) (\d+)", second)}
    changes = {int(a): int(b) for a, b in re.findall(r"ENABLE_ACTIVITY change (\d+) (\d+)", second)}
    group_changes = {int(a): int(b) for a, b in re.findall(r"ENABLE_ACTIVITY group (\d+) (\d+)", second)}
    if len(loads) != len(found) or len(changes) != total_bits or len(group_changes) != group_total:
        fail(f"counts for {len(loads)} of {len(found)} register cells, {len(changes)} of {total_bits} bits "
             f"and {len(group_changes)} of {group_total} enables")

    lanes = len({r["lane"] for r in found if r["level"] == "lrb_lane"})
    rows = summarize(found, loads, changes, group_changes, bit_base, edges, lanes)
    with open(out / "enable_activity.txt", "w") as table:
        table.write(f"window [{low}, {high}) of the bench's cycles, {from_ns:.3f} to {to_ns:.3f} ns; "
                    + ", ".join(f"{root_port[root]} {count} edges" for root, count in edges.items()) + "\n")
        if bench_window:
            table.write("bench replay window [{}, {}), replay cycles {} to {} ({} groups)\n".format(
                *bench_window.groups()))
        table.write(f"{total_bits} register bits, lane figures per lane ({lanes} lanes averaged)\n")
        print_table(rows, table)
    (out / "enable_activity.json").write_text(json.dumps(rows, indent=1))
    sys.stdout.write((out / "enable_activity.txt").read_text())


if __name__ == "__main__":
    main()
