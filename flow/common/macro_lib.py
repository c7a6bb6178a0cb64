#!/usr/bin/env python3
"""Write a run-time copy of a macro's Liberty without its power groups."""

import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def strip_power(text):
    out = []
    depth = 0
    skipping = 0
    removed = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if not skipping and re.match(r"internal_power\s*\(\s*\)\s*\{", stripped):
            skipping = depth + 1
            removed += 1
        if not skipping and re.match(r"(cell_)?leakage_power\s*[:(]", stripped):
            removed += 1
            if "{" not in stripped:
                continue
            skipping = depth + 1
        depth += line.count("{") - line.count("}")
        if skipping:
            if depth < skipping:
                skipping = 0
            continue
        out.append(line)
    if depth != 0:
        raise ValueError("unbalanced braces")
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open_text(args.source) as handle:
        text = handle.read()
    stripped, removed = strip_power(text)
    if removed == 0:
        sys.exit(f"{args.source}: no power groups found")
    if re.search(r"^\s*(internal_power\s*\(|(cell_)?leakage_power\s*[:(])", stripped, re.MULTILINE):
        sys.exit(f"{args.source}: power groups left after stripping")

    with open(args.output, "w") as handle:
        handle.write(f"/* {args.source} without its power groups */\n")
        handle.write(stripped)
    print(f"{args.output}: {removed} power groups removed")


if __name__ == "__main__":
    main()
