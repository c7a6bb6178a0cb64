#!/usr/bin/env python3
"""SHA-256 of a GDS stream with its creation and modification dates zeroed.

The GDS writer stamps the library and every structure with the time it ran,
so two builds of one layout differ in those bytes alone. Given two files, the
script exits 1 unless their digests are equal."""

import hashlib
import struct
import sys

# record types that carry twelve 16-bit date fields
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    dated = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if kind in DATED:
            if length != 28:
                raise ValueError(f"{path}: {DATED[kind]} of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            dated += 1
        offset += length
        if kind == 0x0400:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:offset])).hexdigest(), dated


def main():
    paths = sys.argv[1:]
    if not 1 <= len(paths) <= 2:
        sys.exit("usage: gds_digest.py GDS [GDS]")
    try:
        results = [digest(path) for path in paths]
    except (OSError, ValueError) as error:
        sys.exit(f"gds_digest: {error}")
    for path, (value, dated) in zip(paths, results):
        print(f"{value}  {path}  ({dated} dated records zeroed)")
    if len(paths) == 2:
        if results[0][0] != results[1][0]:
            print("gds_digest: the layouts differ")
            sys.exit(1)
        print("gds_digest: the layouts are equal but for their dates")


if __name__ == "__main__":
    main()
