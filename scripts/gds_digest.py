#!/usr/bin/env python3
"""Digest of a GDSII stream without its dates.

Each library and structure header (BGNLIB, BGNSTR) carries two dates that the writer sets to the
time of writing, so two streams of the same layout differ in those bytes only. This prints a SHA-256
over every record with those dates set to zero, one line a file as sha256sum does, so that the
layouts of two runs can be compared. It fails on a stream that ends inside a record or has no ENDLIB.

    scripts/gds_digest.py A.gds [B.gds ...]
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    pos = 0
    ended = False
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {pos}")
        length, rtype = struct.unpack(">HB", data[pos:pos + 3])
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{path}: record at byte {pos} has a bad length {length}")
        record = bytearray(data[pos:pos + length])
        if rtype in (BGNLIB, BGNSTR):
            record[4:] = bytes(len(record) - 4)
        sha.update(record)
        pos += length
        if rtype == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()


def main(paths):
    if not paths:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    status = 0
    for path in paths:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"FAIL {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
