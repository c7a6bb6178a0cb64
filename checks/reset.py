#!/usr/bin/env python3
"""Four-state simulation of lrb_top's RTL: no control output is unknown after reset."""

import argparse
import json
import os
import re
import shlex
import subprocess

import figures

# Control outputs by clock domain. Every output of the top must be in this
# table or in DATA, so that a new port is classified before the check passes.
CONTROL = {
    "core": ["dec_ready", "dec_continue", "dec_replay", "dec_resume_loop", "dec_resume_redirect",
             "ren_valid", "ren_exit_valid", "ren_exit_restore", "ren_map_request"],
    "fabric": ["ahb_hreadyout", "ahb_hresp"],
}

# Data outputs may be unknown while their valid is low (the exit map until the
# first map is loaded, micro-ops read from macros that were never written).
DATA = ["ren_uop", "ren_exit_session", "ren_exit_iteration", "ren_exit_map", "ahb_hrdata", "scan_out"]


def top_outputs(path):
    text = open(path).read()
    return re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)


def write_checks(path):
    with open(path, "w") as handle:
        for domain, names in CONTROL.items():
            handle.write(f"function automatic void check_{domain}();\n")
            for name in names:
                handle.write(f"  if ($isunknown({name}))\n    unknown(\"{name}\");\n")
            handle.write("endfunction\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--rtl", help="folder that replaces rtl/ (a patched copy)")
    parser.add_argument("--cells", required=True, help="cell models (the clock gate's among them)")
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    faults = []
    values = [("reset_unknown_control_samples", "unmeasured")]
    design = json.load(open(os.path.join(args.root, "designs", "lrb_top.json")))
    sources = []
    for name in design["files"]:
        if args.rtl and name.startswith("rtl/"):
            sources.append(os.path.join(os.path.abspath(args.rtl), name[len("rtl/"):]))
        else:
            sources.append(os.path.join(args.root, name))
    top_source = next(path for path in sources if path.endswith("/lrb_top.sv"))

    # classification of the top's outputs
    outputs = top_outputs(top_source)
    controls = [name for names in CONTROL.values() for name in names]
    if not outputs:
        faults.append(f"no outputs found in {top_source}")
    for name in outputs:
        if name not in controls and name not in DATA:
            faults.append(f"output {name} is neither a control nor a data output of the check")
    for name in controls + DATA:
        if outputs and name not in outputs:
            faults.append(f"{name} is not an output of lrb_top")
    if faults:
        figures.finish(args.figures, "reset", values, faults)

    os.makedirs(args.work, exist_ok=True)
    write_checks(os.path.join(args.work, "reset_outputs.svh"))
    file_list = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.work)}\n")
        handle.write(f"-v {os.path.abspath(args.cells)}\n")
        for path in sources + [os.path.join(args.root, "tb", "models", "fakeram_32x46.sv"),
                               os.path.join(args.root, "tb", "reset", "lrb_reset_tb.sv")]:
            handle.write(path + "\n")

    if not args.simulator:
        figures.finish(args.figures, "reset", values, ["no simulator command given (CHECK_SIMULATOR)"])
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "lrb_reset_tb", "--seed", str(args.seed)]
    log = os.path.join(args.work, "simulation.log")
    try:
        result = subprocess.run(command, cwd=args.work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        figures.finish(args.figures, "reset", values, [f"simulation did not run: {error}"])
    open(log, "w").write(result.stdout)

    summary = re.search(r"RESET CHECK samples (\d+) unknown (\d+)", result.stdout)
    unknown_names = sorted(set(re.findall(r"UNKNOWN (\w+) at", result.stdout)))
    if not summary:
        faults.append(f"simulation ended without its summary (exit {result.returncode}, see {log})")
    else:
        samples, unknowns = int(summary.group(1)), int(summary.group(2))
        values = [("reset_control_samples", samples), ("reset_unknown_control_samples", unknowns),
                  ("reset_unknown_controls", len(unknown_names))]
        if samples == 0:
            faults.append("no output was sampled")
        if unknowns:
            faults.append(f"unknown after reset: {', '.join(unknown_names)}")
    if result.returncode != 0 and not faults:
        faults.append(f"simulator exited {result.returncode} (see {log})")
    figures.finish(args.figures, "reset", values, faults)


if __name__ == "__main__":
    main()
