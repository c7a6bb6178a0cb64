#!/usr/bin/env python3
"""Flat timing of the top with all eight lanes, each mode at the slow and fast corners."""

import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess

import figures
import layout

MODES = ["func", "func938", "shift"]
CORNERS = {"slow": ("slow", "ss", "max", "wc"), "fast": ("fast", "ff", "min", "bc")}
CLOCK_TREE_STAGES = ("6_final", "5_route", "4_cts")

# Kinds of unannotated driver, in the order of the printed table. Only the
# last one has loads, which a SPEF whose net names do not match would leave.
UNANNOTATED_KINDS = {
    "unread_inputs": "input ports that nothing reads",
    "lane_adder_carry": "adder carry outputs (CON) in the lanes",
    "top_adder_carry": "adder carry outputs (CON) in the top",
    "spares": "spare cells",
    "top_no_load": "other top cells without a load",
    "lane_no_load": "other lane cells without a load",
    "with_loads": "drivers with loads",
}


def corner_spef(folder, corner):
    for path in sorted(glob.glob(os.path.join(folder, "*.spef"))):
        if os.path.basename(path)[:-5].lower() in CORNERS[corner]:
            return path
    return None


def unannotated_kind(name, level, cell, loads):
    """Kind of one unannotated driver, from its level, cell and load count."""
    if int(loads) > 0:
        return "with_loads"
    if cell == "port":
        return "unread_inputs"
    instance, _, pin = name.rpartition("/")
    if instance.rpartition("/")[2].startswith("spare_"):
        return "spares"
    if pin == "CON" and cell.startswith(("FA", "HA")):
        return "lane_adder_carry" if level == "block" else "top_adder_carry"
    return "lane_no_load" if level == "block" else "top_no_load"


def print_kinds(kinds):
    """Table of unannotated drivers by kind, one column a mode and corner."""
    columns = list(kinds)
    if not columns:
        return
    width = max(len(text) for text in UNANNOTATED_KINDS.values())
    print("Unannotated drivers by kind")
    print(" " * width + "".join(f"{column:>13}" for column in columns))
    for kind, text in UNANNOTATED_KINDS.items():
        print(f"{text:<{width}}" + "".join(f"{kinds[column].get(kind, 0):>13}" for column in columns))


def stale_layouts(root, folder):
    """Layouts and abstracts that the sign-off run in folder read and that have changed since."""
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        return [f"{report} is missing"]
    inputs = json.load(open(report)).get("inputs", {})
    layouts = [path for path in inputs if path.endswith((".def", ".lef"))]
    if not layouts:
        return [f"{report} names no layout"]
    changed = []
    for path in layouts:
        full = os.path.join(root, path)
        if not os.path.exists(full):
            changed.append(f"{path} is gone")
            continue
        digest = hashlib.sha256()
        with open(full, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 24), b""):
                digest.update(chunk)
        if digest.hexdigest() != inputs[path]:
            changed.append(f"{path} has changed")
    return changed


# Each level is timed on the sign-off command's own netlist and parasitics,
# not on the flow's 6_final.v and 6_final.spef. The command extracts its SPEF
# from the layout that it exported with that netlist, so the net names match,
# and it times each level on the same parasitics, so the flat figures compare
# with the levels' own. The output must be of the layout now built, and the
# top's of the lane abstract now built, or the top would be timed against a
# lane it was not placed with.
def level_views(root, signoff, build, level, corner, export_dir, timer, check_layout):
    """Netlist, parasitics, clock tree flag and a description for one level."""
    netlist = os.path.join(signoff, "layout", "final.v")
    spef = corner_spef(os.path.join(signoff, "parasitics"), corner)
    if os.path.exists(netlist) and spef:
        source = f"sign-off layout and parasitics in {signoff}"
        changed = stale_layouts(root, signoff)
        if changed and check_layout:
            raise RuntimeError(f"{level}: sign-off output in {signoff} is not of the current layout: "
                               + ", ".join(changed))
        if changed:
            source += ", not compared with the current layout"
        return netlist, spef, True, source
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
    parser.add_argument("--top-signoff", help="sign-off output of the top (default build/signoff/TOP)")
    parser.add_argument("--block-signoff", help="sign-off output of the block (default build/signoff/BLOCK)")
    parser.add_argument("--saved-copy", action="store_true",
                        help="the sign-off folders are saved copies whose layouts may have been rebuilt since")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--sdc", default="constraints/lrb_top.sdc")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER"))
    args = parser.parse_args()

    faults = []
    notes = []
    values = []
    kinds = {}
    os.makedirs(args.work, exist_ok=True)
    export_dir = os.path.join(args.build, "checks", "export")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    libraries = {"slow": args.slow_libs, "fast": args.fast_libs}
    top_signoff = args.top_signoff or os.path.join(args.build, "signoff", args.top)
    block_signoff = args.block_signoff or os.path.join(args.build, "signoff", args.block)

    for corner in CORNERS:
        views = {}
        for level, signoff in ((args.top, top_signoff), (args.block, block_signoff)):
            try:
                views[level] = level_views(args.root, signoff, args.build, level, corner, export_dir, args.timer,
                                           not args.saved_copy)
            except RuntimeError as error:
                faults.append(f"{corner}: {error}")
        if len(views) != 2:
            for mode in MODES:
                values += [(f"flat_setup_slack_ns_{mode}_{corner}", "unmeasured"),
                           (f"flat_hold_slack_ns_{mode}_{corner}", "unmeasured")]
            continue
        top_netlist, top_spef, top_tree, top_source = views[args.top]
        block_netlist, block_spef, block_tree, block_source = views[args.block]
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
            unannotated = re.search(r"^Found (\d+) unannotated drivers", output, re.MULTILINE)
            partial = re.search(r"^Found (\d+) partially unannotated drivers", output, re.MULTILINE)
            # A slack this large means that no path of that kind was timed.
            unconstrained = [kind for kind, value in found.items() if abs(float(value)) > 1e6]
            if result is None or result.returncode != 0 or len(found) != 2 or unconstrained:
                faults.append(f"{mode} {corner}: the timer gave no slack (see {log})")
                values += [(f"flat_setup_slack_ns_{mode}_{corner}", "unmeasured"),
                           (f"flat_hold_slack_ns_{mode}_{corner}", "unmeasured")]
                continue
            if not blocks or int(blocks.group(1)) != args.copies:
                faults.append(f"{mode} {corner}: {blocks.group(1) if blocks else 'no'} instances of {args.block}, "
                              f"expected {args.copies}")
            if not unannotated or not partial:
                faults.append(f"{mode} {corner}: the timer gave no parasitic annotation count (see {log})")
            else:
                values += [(f"flat_unannotated_drivers_{mode}_{corner}", unannotated.group(1)),
                           (f"flat_partly_annotated_drivers_{mode}_{corner}", partial.group(1))]
                listed = re.findall(r"^FLAT unannotated (\S+) (top|block) (\S+) (\d+)$", output, re.MULTILINE)
                counts = {kind: 0 for kind in UNANNOTATED_KINDS}
                for driver in listed:
                    if driver[2] == "unfound":
                        faults.append(f"{mode} {corner}: unannotated driver {driver[0]} not found in the netlist")
                        continue
                    counts[unannotated_kind(*driver)] += 1
                if len(listed) != int(unannotated.group(1)):
                    faults.append(f"{mode} {corner}: {len(listed)} of {unannotated.group(1)} unannotated drivers "
                                  f"listed (see {log})")
                kinds[f"{mode} {corner}"] = counts
                values += [(f"flat_unannotated_{kind}_{mode}_{corner}", count) for kind, count in counts.items()]
            setup = float(found["setup_ps"]) / 1000
            hold = float(found["hold_ps"]) / 1000
            values += [(f"flat_setup_slack_ns_{mode}_{corner}", f"{setup:.3f}"),
                       (f"flat_hold_slack_ns_{mode}_{corner}", f"{hold:.3f}")]
            if setup < 0:
                faults.append(f"{mode} {corner}: setup slack {setup:.3f} ns")
            if hold < 0:
                faults.append(f"{mode} {corner}: hold slack {hold:.3f} ns")
    print_kinds(kinds)
    figures.finish(args.figures, "flat_timing", values, faults, notes)


if __name__ == "__main__":
    main()
