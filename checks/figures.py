"""Figure file shared by the sign-off scripts."""

import fcntl
import os
import sys


def record(path, check, figures, passed):
    """Replace the lines of one check in the figure file.

    Each check owns the lines between its own markers, so checks can run in
    any order or alone without losing the others' figures.
    """
    os.makedirs(os.path.dirname(path), exist_ok=True)
    lock = open(path + ".lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)
    sections = {}
    order = []
    if os.path.exists(path):
        current = None
        for line in open(path):
            line = line.rstrip("\n")
            if line.startswith("# check "):
                current = line.split()[2]
                order.append(current)
                sections[current] = []
            elif current and line:
                sections[current].append(line)
    if check not in sections:
        order.append(check)
    lines = [f"check_{check} {'pass' if passed else 'fail'}"]
    lines += [f"{name} {value}" for name, value in figures]
    sections[check] = lines
    with open(path + ".new", "w") as handle:
        for name in order:
            handle.write(f"# check {name}\n")
            for line in sections[name]:
                handle.write(line + "\n")
    os.replace(path + ".new", path)
    fcntl.flock(lock, fcntl.LOCK_UN)
    lock.close()


def finish(path, check, figures, faults, notes=()):
    """Print the result, record the figures and exit 1 on any fault."""
    for note in notes:
        print(f"note: {note}")
    for name, value in figures:
        print(f"{name} {value}")
    for fault in faults:
        print(f"FAIL: {fault}")
    record(path, check, figures, not faults)
    print(f"{check}: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)
