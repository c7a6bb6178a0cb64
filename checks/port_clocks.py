#!/usr/bin/env python3
"""Clock arrival at the port registers of each level, and the clock insertion delay."""

import argparse
import os
import re
import shlex
import subprocess
from collections import defaultdict

import figures
import layout

CORNERS = ["slow", "typical", "fast"]
CLOCK_TREE_STAGES = ("6_final", "5_route", "4_cts")
EXCLUDED_PORTS = "scan_in scan_out scan_en test_mode rst_n hresetn"

# A register passes when it is within 5% of the period or within 30 ps of
# the mean arrival of its clock's port registers.
SPREAD_PCT = 5.0
SPREAD_PS = 30.0


def run_level(args, level, corner, block):
    stage, odb = layout.latest_stage(args.build, level)
    if args.stage:
        stage = args.stage
        odb = os.path.join(layout.results_dir(args.build, level), f"{stage}.odb")
        if not os.path.exists(odb):
            stage = None
    if stage is None:
        raise RuntimeError(f"{level}: no saved layout")
    if stage not in CLOCK_TREE_STAGES:
        raise RuntimeError(f"{level}: no clock tree ({stage} is the latest stage)")
    spef = os.path.join(layout.results_dir(args.build, level), f"{stage}.spef")
    libraries = getattr(args, f"{corner}_libs")
    if block:
        libraries += " " + os.path.join(args.build, "views", f"{block}_{corner}.lib")
    environment = dict(os.environ, CHECK_LIBS=libraries, CHECK_ODB=odb,
                       CHECK_SPEF=spef if os.path.exists(spef) else "", CHECK_RC=args.rc,
                       CHECK_SDC=os.path.join(args.root, "constraints", f"{level}.sdc"), SIGNOFF_MODE="func",
                       CHECK_BLOCK=block or "", CHECK_EXCLUDE_PORTS=EXCLUDED_PORTS)
    log = os.path.join(args.work, f"{level}_{corner}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_clocks.tcl")
    try:
        result = subprocess.run(shlex.split(args.timer or "") + [script], env=environment, cwd=args.root,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"{level} {corner}: timer did not run: {error}")
    open(log, "w").write(result.stdout)
    if result.returncode != 0 or "PORTCLOCKS done" not in result.stdout:
        raise RuntimeError(f"{level} {corner}: the timer stopped (see {log})")
    parsed = {"stage": stage, "parasitics": "extracted" if os.path.exists(spef) else "estimated",
              "period": {}, "ports": defaultdict(list), "insertion": {}, "blocks": []}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["PERIOD"]:
            parsed["period"][fields[1]] = float(fields[2])
        elif fields[:1] == ["PORTREG"]:
            parsed["ports"][fields[1]].append((fields[2], float(fields[3])))
        elif fields[:1] == ["INSERTION"]:
            parsed["insertion"][fields[1]] = [float(value) for value in fields[3:6]]
        elif fields[:1] == ["BLOCKPIN"]:
            parsed["blocks"].append((fields[2], float(fields[3])))
    return parsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="lrb_top")
    parser.add_argument("--block", default="lrb_lane")
    parser.add_argument("--rc", required=True, help="layer RC script for estimates before extraction")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--typical-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER"))
    parser.add_argument("--stage", help="a saved stage to read instead of the latest")
    args = parser.parse_args()

    faults = []
    notes = []
    values = []
    os.makedirs(args.work, exist_ok=True)
    for corner in CORNERS:
        results = {}
        for level, block in ((args.block, None), (args.top, args.block)):
            name = level.removeprefix("lrb_")
            try:
                results[level] = run_level(args, level, corner, block)
            except RuntimeError as error:
                faults.append(str(error))
                values.append((f"ports_{name}_spread_ps_{corner}", "unmeasured"))
                continue
            result = results[level]
            if corner == CORNERS[0]:
                notes.append(f"{level}: {result['stage']}, parasitics {result['parasitics']}")
            if not result["ports"]:
                faults.append(f"{level} {corner}: no port registers found")
            for clock, pins in sorted(result["ports"].items()):
                mean = sum(arrival for _, arrival in pins) / len(pins)
                worst_pin, worst = max(((pin, abs(arrival - mean)) for pin, arrival in pins), key=lambda item: item[1])
                limit = max(SPREAD_PCT / 100 * result["period"].get(clock, 0.0), SPREAD_PS)
                values += [(f"ports_{name}_{clock}_registers_{corner}", len(pins)),
                           (f"ports_{name}_{clock}_mean_arrival_ps_{corner}", f"{mean:.1f}"),
                           (f"ports_{name}_{clock}_spread_ps_{corner}", f"{worst:.1f}"),
                           (f"ports_{name}_{clock}_spread_limit_ps_{corner}", f"{limit:.1f}")]
                if worst > limit:
                    faults.append(f"{level} {corner} {clock}: {worst_pin} is {worst:.1f} ps from the mean "
                                  f"{mean:.1f} ps of {len(pins)} port registers (limit {limit:.1f} ps)")
            for clock, (mean, low, high) in sorted(result["insertion"].items()):
                values += [(f"ports_{name}_{clock}_insertion_ps_{corner}", f"{mean:.1f}"),
                           (f"ports_{name}_{clock}_insertion_range_ps_{corner}", f"{low:.1f}..{high:.1f}")]

        # The lanes' clock pins, and where their registers sit against the top's.
        if args.top in results and args.block in results:
            pins = results[args.top]["blocks"]
            if not pins:
                faults.append(f"{args.top} {corner}: no clock pins of {args.block} found")
                continue
            arrivals = [arrival for _, arrival in pins]
            mean_pin = sum(arrivals) / len(arrivals)
            values += [(f"ports_lane_clock_pin_ps_{corner}", f"{mean_pin:.1f}"),
                       (f"ports_lane_clock_pin_range_ps_{corner}", f"{min(arrivals):.1f}..{max(arrivals):.1f}")]
            lane = results[args.block]["insertion"].get("clk")
            top = results[args.top]["insertion"].get("clk")
            if lane and top:
                values.append((f"ports_lane_registers_after_top_ps_{corner}", f"{mean_pin + lane[0] - top[0]:.1f}"))
    figures.finish(args.figures, "ports", values, faults, notes)


if __name__ == "__main__":
    main()
