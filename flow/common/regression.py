#!/usr/bin/env python3
"""Random regression of a bench run over a range of seeds, in one simulator."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

FAILING_LINE = re.compile(r"MISMATCH|BENCH FAIL|%Error|%Fatal|^Error|Error:|[Aa]ssertion failed|Segmentation fault|core dumped")


def read_design(path, root):
    with open(path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    files = [os.path.join(root, name) for name in design["files"] + bench["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit(f"regression: missing files of {path}: {' '.join(missing)}")
    return {
        "top": bench["top"],
        "files": files,
        "period": design["clocks"][0]["period_ns"],
        "timescale": bench.get("timescale") or "1ns/1ps",
    }


def verdict(log_text, status, timed_out, limit):
    """The run's verdict and its first failing line, as the sign-off command reads a run."""
    lines = log_text.splitlines()
    first = next((line.strip() for line in lines if FAILING_LINE.search(line)), "")
    if timed_out:
        return "FAIL", f"time-out after {limit} s" + (f"; {first}" if first else "")
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    failed = any(line.strip() == "BENCH FAIL" for line in lines)
    if not passed and not failed:
        return "FAIL", f"no verdict, exit status {status}" + (f"; {first}" if first else "")
    if failed:
        return "FAIL", first or "BENCH FAIL"
    if status != 0:
        return "FAIL", f"BENCH PASS with exit status {status}" + (f"; {first}" if first else "")
    if first:
        return "FAIL", f"BENCH PASS with an error line: {first}"
    return "PASS", ""


def run_seed(seed, command, root, log_path, limit):
    start = time.monotonic()
    timed_out = False
    with open(log_path, "w") as log:
        log.write(f"# {' '.join(shlex.quote(word) for word in command)}\n")
        log.flush()
        process = subprocess.Popen(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            timed_out = True
            os.killpg(process.pid, 9)
            status = process.wait()
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        text = log.read()
    result, line = verdict(text, status, timed_out, limit)
    return seed, result, seconds, line


def fill(template, values):
    return shlex.split(template.format(**values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the bench's file list")
    parser.add_argument("--root", help="folder that the description's paths start from (default: the folder above it)")
    parser.add_argument("--cells", action="append", default=[], help="cell library added to the file list (-v)")
    parser.add_argument("--name", required=True, help="simulator's name in the summary")
    parser.add_argument("--build", default="", help="build command, run once ({files}, {top}, {work}, {timescale}, {threads})")
    parser.add_argument("--run", required=True, help="run command of one seed ({seed}, {plusargs}, {files}, {top}, {work})")
    parser.add_argument("--test", default="random")
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--last", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4, help="seeds run side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds before a seed counts as hung")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design_path = os.path.abspath(args.design)
    root = os.path.abspath(args.root or os.path.dirname(os.path.dirname(design_path)))
    design = read_design(design_path, root)
    out = os.path.abspath(args.out)
    work = os.path.join(out, "work")
    logs = os.path.join(out, "logs")
    os.makedirs(work, exist_ok=True)
    os.makedirs(logs, exist_ok=True)
    for name in os.listdir(logs):
        os.remove(os.path.join(logs, name))

    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(design["files"] + [f"-v {os.path.abspath(cell)}" for cell in args.cells]) + "\n")
    values = {"files": files, "top": design["top"], "work": work, "timescale": design["timescale"],
              "threads": args.threads}

    began = time.monotonic()
    build_seconds = 0.0
    if args.build:
        with open(os.path.join(out, "build.log"), "w") as log:
            status = subprocess.call(fill(args.build, values), cwd=root, stdout=log, stderr=subprocess.STDOUT)
        build_seconds = time.monotonic() - began
        if status != 0:
            print(f"regression: the {args.name} build failed (exit {status}), see {out}/build.log")
            return 1

    seeds = range(args.first, args.last + 1)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = []
        for seed in seeds:
            plusargs = f"+test={args.test} +seed={seed} +period_ns={design['period']}"
            command = fill(args.run, dict(values, seed=seed, plusargs=plusargs))
            jobs.append(pool.submit(run_seed, seed, command, root, os.path.join(logs, f"seed_{seed}.log"), args.timeout))
        for job in concurrent.futures.as_completed(jobs):
            results.append(job.result())
    results.sort()
    wall = time.monotonic() - began

    failing = [entry for entry in results if entry[1] != "PASS"]
    with open(os.path.join(out, "results.tsv"), "w") as handle:
        handle.write("seed\tverdict\tseconds\tfirst failing line\n")
        for seed, result, seconds, line in results:
            handle.write(f"{seed}\t{result}\t{seconds:.2f}\t{line}\n")
    summary = [
        f"simulator  {args.name}",
        f"design     {design_path}",
        f"run        +test={args.test}, seeds {args.first} to {args.last}, {args.threads} side by side, "
        f"time-out {args.timeout} s",
        f"time       {wall:.0f} s wall ({build_seconds:.0f} s build), {sum(entry[2] for entry in results):.0f} s of runs, "
        f"longest seed {max(entry[2] for entry in results):.1f} s",
        f"result     {len(results) - len(failing)} of {len(results)} seeds pass, {len(failing)} fail",
        f"failing    {' '.join(str(entry[0]) for entry in failing) or 'none'}",
        "",
    ]
    for seed, result, seconds, line in failing:
        summary.append(f"seed {seed:5d}  {seconds:6.1f} s  {line}")
    text = "\n".join(summary) + "\n"
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
