#!/usr/bin/env python3
"""Flat timing of the top with all eight lanes, each mode at the slow and fast corners."""

import argparse
import glob
import os
import re
import shlex
import subprocess

import figures
import layout

MODES = ["func", "shift"]
CORNERS = {"slow": ("slow", "ss", "max", "wc"), "fast": ("fast", "ff", "min", "bc")}
CLOCK_TREE_STAGES = ("6_final", "5_route", "4_cts")


def corner_spef(folder, corner):
    for path in sorted(glob.glob(os.path.join(folder, "*.spef"))):
        if os.path.basename(path)[:-5].lower() in CORNERS[corner]:
            return path
    return None


def level_views(build, level, corner, export_dir, timer):
    """Netlist, parasitics, clock tree flag and a description for one level."""
    signoff = os.path.join(build, "signoff", level)
    netlist = os.path.join(signoff, "layout", "final.v")
    spef = corner_spef(os.path.join(signoff, "parasitics"), corner)
    if os.path.exists(netlist) and spef:
        return netlist, spef, True, "sign-off layout and parasitics"
    results = layout.results_dir(build, level)
    netlist = os.path.join(results, "6_final.v")
    spef = os.path.join(results, "6_final.spef")
    if os.path.exists(netlist) and os.path.exists(spef):
        return netlist, spef, True, "the flow's final netlist and its one extraction"
    stage, prefix = layout.export(build, level, export_dir, timer)
    return prefix + ".v", None, stage in CLOCK_TREE_STAGES, f"{stage} without parasitics"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="lrb_top")
    parser.add_argument("--block", default="lrb_lane")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--sdc", default="constraints/lrb_top.sdc")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER"))
    args = parser.parse_args()

    faults = []
    notes = []
    values = []
    os.makedirs(args.work, exist_ok=True)
    export_dir = os.path.join(args.build, "checks", "export")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    libraries = {"slow": args.slow_libs, "fast": args.fast_libs}

    for corner in CORNERS:
        try:
            top_netlist, top_spef, top_tree, top_source = level_views(args.build, args.top, corner, export_dir, args.timer)
            block_netlist, block_spef, block_tree, block_source = level_views(args.build, args.block, corner, export_dir, args.timer)
        except RuntimeError as error:
            faults.append(str(error))
            continue
        notes.append(f"{corner}: {args.top} from {top_source}, {args.block} from {block_source}")
        for level, spef in ((args.top, top_spef), (args.block, block_spef)):
            if not spef:
                faults.append(f"{corner}: no parasitics for {level}")

        for mode in MODES:
            report = os.path.join(args.work, f"{mode}_{corner}.paths.txt")
            environment = dict(os.environ, SIGNOFF_MODE=mode, CHECK_LIBS=libraries[corner],
                               CHECK_NETLISTS=f"{top_netlist} {block_netlist}", CHECK_TOP=args.top,
                               CHECK_BLOCK=args.block, CHECK_SPEF_TOP=top_spef or "", CHECK_SPEF_BLOCK=block_spef or "",
                               CHECK_SDC=os.path.join(args.root, args.sdc),
                               CHECK_CLOCK_TREE="1" if top_tree and block_tree else "0", CHECK_REPORT=report)
            log = os.path.join(args.work, f"{mode}_{corner}.log")
            try:
                result = subprocess.run(shlex.split(args.timer or "") + [script], env=environment, cwd=args.root,
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
                output = result.stdout
            except (OSError, ValueError, subprocess.TimeoutExpired) as error:
                output = f"timer did not run: {error}"
                result = None
            open(log, "w").write(output)
            found = dict(re.findall(r"^FLAT (setup_ps|hold_ps) (-?[0-9.]+)$", output, re.MULTILINE))
            blocks = re.search(r"^FLAT block instances (\d+)$", output, re.MULTILINE)
            if result is None or result.returncode != 0 or len(found) != 2:
                faults.append(f"{mode} {corner}: the timer gave no slack (see {log})")
                values += [(f"flat_setup_slack_ns_{mode}_{corner}", "unmeasured"),
                           (f"flat_hold_slack_ns_{mode}_{corner}", "unmeasured")]
                continue
            if not blocks or int(blocks.group(1)) != args.copies:
                faults.append(f"{mode} {corner}: {blocks.group(1) if blocks else 'no'} instances of {args.block}, "
                              f"expected {args.copies}")
            setup = float(found["setup_ps"]) / 1000
            hold = float(found["hold_ps"]) / 1000
            values += [(f"flat_setup_slack_ns_{mode}_{corner}", f"{setup:.3f}"),
                       (f"flat_hold_slack_ns_{mode}_{corner}", f"{hold:.3f}")]
            if setup < 0:
                faults.append(f"{mode} {corner}: setup slack {setup:.3f} ns")
            if hold < 0:
                faults.append(f"{mode} {corner}: hold slack {hold:.3f} ns")
    figures.finish(args.figures, "flat_timing", values, faults, notes)


if __name__ == "__main__":
    main()
