#!/usr/bin/env python3
"""Run-time cell models of every threshold flavour, from the kit's RVT models."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", help="the kit's folder of cell models")
    parser.add_argument("output")
    args = parser.parse_args()

    # The kit ships RVT models only. LVT and SLVT cells behave the same, so
    # each flavour gets a copy with its own module names. The primitives are
    # guarded by the kit's own defines and are compiled once.
    sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        sys.exit(f"{args.models}: expected the kit's five RVT model files, found {len(sources)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    modules = 0
    with open(args.output, "w") as handle:
        for flavour in FLAVOURS:
            for source in sources:
                text = open(source).read()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                modules += len(re.findall(r"^module\s", text, re.MULTILINE))
                handle.write(f"// {source}, {flavour} flavour\n{text}\n")
    print(f"{args.output}: {modules} cell models")


if __name__ == "__main__":
    main()
