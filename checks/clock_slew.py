#!/usr/bin/env python3
"""Clock-path slew: is a limit set in the constraints, and if so, can it be measured."""

import argparse
import glob
import os
import re

import figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True)
    parser.add_argument("sdc", nargs="+", help="constraint files or folders")
    args = parser.parse_args()

    files = []
    for path in args.sdc:
        files += sorted(glob.glob(os.path.join(path, "*.sdc"))) if os.path.isdir(path) else [path]
    faults = []
    notes = []
    limits = []
    if not files:
        faults.append("no constraint files found")
    for path in files:
        try:
            text = open(path).read()
        except OSError as error:
            faults.append(str(error))
            continue
        # Continued lines are joined, so that an option on the next line counts.
        text = re.sub(r"\\\n", " ", text)
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                limits.append(f"{path}:{number}")

    if limits:
        # The limit asks for the slew at every pin of the clock tree at each
        # corner and mode, which these scripts do not measure yet.
        faults.append(f"a clock-path slew limit is set ({', '.join(limits)}) and no measurement of it is available")
    elif files:
        notes.append(f"no clock-path slew limit is set in {len(files)} constraint files, so there is nothing to measure")
    values = [("clock_slew_limits", len(limits)),
              ("clock_slew_measured", "no" if limits else "not_required")]
    figures.finish(args.figures, "clock_slew", values, faults, notes)


if __name__ == "__main__":
    main()
