#!/usr/bin/env python3
"""Known causes of random-run failures, found in logs of traced runs (+verbose and the trace top)."""

import argparse
import glob
import os
import re
import sys

CAPTURE = re.compile(r"^model (\d+): capture of loop (\w+) starts in record (\d+)")
FLUSH = re.compile(r"^model (\d+): flush, kill (\d) session (\d+), state (\d+), live (\w+)")
DUT = re.compile(r"^DUT (\d+) flush (\d) kill (\d) session (\d+) decide (\d) accept (\d) deny (\d) phase (\d+) "
                 r"held (\w+) older ([\w,]+) flush_kill (\w+)")
MISMATCH = re.compile(r"^MISMATCH cycle (\d+)")


def bits(text):
    """A printed bit vector as an integer, with unknown bits as 0."""
    return int(text.replace("x", "0").replace("z", "0"), 2)


def events(path):
    """Flushes in the cycle after a capture start, with the RTL's answer at the decision edge."""
    captures = {}
    flushes = []
    dut = {}
    first_mismatch = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = CAPTURE.match(line)
            if match:
                captures[int(match.group(1))] = int(match.group(3))
                continue
            match = FLUSH.match(line)
            if match:
                flushes.append(tuple(int(value) if index < 4 else int(value, 16)
                                     for index, value in enumerate(match.groups())))
                continue
            match = DUT.match(line)
            if match:
                dut[int(match.group(1))] = match
                continue
            match = MISMATCH.match(line)
            if match and first_mismatch is None:
                first_mismatch = int(match.group(1))
    found = []
    for cycle, kill, session, state, live in flushes:
        record = captures.get(cycle - 1)
        if record is None:
            continue
        answer = dut.get(cycle + 1)
        if answer is None:
            found.append(("untraced", cycle, record, kill, session, state, live, "no DUT line at the decision edge"))
            continue
        denied = answer.group(7) == "1"
        held = bits(answer.group(9))
        freed = bits(answer.group(11))
        width = len(answer.group(9))
        extra = freed & held & ~(1 << record) if kill else 0
        note = (f"RTL decide {answer.group(5)} deny {answer.group(7)}, held {answer.group(9)}, "
                f"flush_kill {answer.group(11)}")
        if not denied:
            found.append(("start-not-denied", cycle, record, kill, session, state, live, note))
            continue
        if state == 2:
            found.append(("one-group-start-flushed", cycle, record, kill, session, state, live, note))
        if kill and session == record:
            kind = "kill-of-denied-record-frees-live" if extra else "kill-of-denied-record"
            found.append((kind, cycle, record, kill, session, state, live,
                          note + (f", frees live records {extra:0{width}b}" if extra else "")))
    return found, first_mismatch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", help="folder of traced logs, one seed_N.log a seed")
    parser.add_argument("--results", help="results.tsv of the plain regression, for each seed's verdict")
    args = parser.parse_args()

    verdicts = {}
    if args.results:
        with open(args.results) as handle:
            next(handle)
            for line in handle:
                seed, verdict = line.split("\t")[:2]
                verdicts[int(seed)] = verdict
    paths = sorted(glob.glob(os.path.join(args.logs, "seed_*.log")),
                   key=lambda path: int(re.search(r"seed_(\d+)", path).group(1)))
    unexplained = 0
    for path in paths:
        seed = int(re.search(r"seed_(\d+)", path).group(1))
        found, first_mismatch = events(path)
        causes = sorted({entry[0] for entry in found if entry[0] != "kill-of-denied-record"})
        verdict = verdicts.get(seed, "?")
        # A live record that the RTL frees is not seen by every later check, so
        # it may leave a seed passing. Every other cause always fails.
        if verdict == "FAIL":
            explained = bool(causes)
        elif verdict == "PASS":
            explained = not [cause for cause in causes if cause != "kill-of-denied-record-frees-live"]
        else:
            explained = True
        if not explained:
            unexplained += 1
        masked = " (masked)" if verdict == "PASS" and causes and explained else ""
        print(f"seed {seed} {verdict} first_mismatch {first_mismatch} causes {','.join(causes) or 'none'}{masked}"
              f"{'' if explained else ' UNEXPLAINED'}")
        for entry in found:
            kind, cycle, record, kill, session, state, live, note = entry
            print(f"  {kind}: flush at {cycle} after a capture start in record {record} at {cycle - 1}, "
                  f"kill {kill} session {session}, model state {state}, live {live:x}; {note}")
    print(f"{len(paths)} logs, {unexplained} whose verdict the signatures do not explain")
    return 1 if unexplained else 0


if __name__ == "__main__":
    sys.exit(main())
