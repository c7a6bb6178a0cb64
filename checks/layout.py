"""Saved layouts of the flow and their exported cell tables."""

import os

# Stage results of the flow, latest first.
STAGES = ["6_final", "5_route", "4_cts", "3_place", "3_3_place_gp"]


def results_dir(build, level):
    variant = os.environ.get("LAYOUT_VARIANT_" + level, os.environ.get("LAYOUT_VARIANT", "base"))
    return os.path.join(build, level, "results", "asap7", level, variant)


def latest_stage(build, level):
    """Return (stage, odb) of the latest saved stage, or (None, None)."""
    folder = results_dir(build, level)
    for stage in STAGES:
        odb = os.path.join(folder, stage + ".odb")
        if os.path.exists(odb):
            return stage, odb
    return None, None


def read_cells(path):
    """Read an exported cell table: core area and a list of masters."""
    core_area = None
    masters = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields[:1] == ["core_area_um2"] and len(fields) == 2:
            core_area = float(fields[1])
        elif fields[:1] == ["master"] and len(fields) == 5:
            masters.append((fields[1], fields[2], int(fields[3]), float(fields[4])))
        else:
            raise ValueError(f"{path}:{number}: unexpected line: {line.strip()}")
    if core_area is None or not masters:
        raise ValueError(f"{path}: no core area or no cells")
    return core_area, masters


def export(build, level, out_dir, timer):
    """Export netlist and cell table of the level's latest stage.

    Returns (stage, prefix) with the files at prefix.v and prefix.cells.txt.
    The export is redone whenever the stage's database is newer.
    """
    import shlex
    import subprocess

    stage, odb = latest_stage(build, level)
    if stage is None:
        raise RuntimeError(f"{level}: no saved layout in {results_dir(build, level)}")
    if not timer:
        raise RuntimeError("no timer command given (CHECK_TIMER)")
    os.makedirs(out_dir, exist_ok=True)
    prefix = os.path.join(out_dir, f"{level}.{stage}")
    outputs = [prefix + ".v", prefix + ".cells.txt"]
    if all(os.path.exists(p) and os.path.getmtime(p) >= os.path.getmtime(odb) for p in outputs):
        return stage, prefix
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "export_stage.tcl")
    environment = dict(os.environ, CHECK_ODB=odb, CHECK_OUT=prefix)
    log = prefix + ".export.log"
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(timer) + [script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not all(os.path.exists(p) for p in outputs):
        for p in outputs:
            if os.path.exists(p):
                os.remove(p)
        raise RuntimeError(f"{level}: export of {stage} failed (see {log})")
    return stage, prefix
