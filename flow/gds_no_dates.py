#!/usr/bin/env python3
"""Clears the dates in a GDS file, in place.

The stream writer puts the time of writing into the library's and each structure's header (BGNLIB and
BGNSTR: modification and access dates, six 2-byte fields each). Streaming the same layout twice then gives
different files, and a sign-off run no longer matches the GDS that it judged. This walks the records and
sets those 24 bytes to zero; every other byte stays as written.

Usage: gds_no_dates.py FILE.gds
"""
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def clear_dates(path):
    data = bytearray(open(path, "rb").read())
    pos = 0
    cleared = 0
    while pos < len(data):
        if pos + 4 > len(data):
            sys.exit(f"gds_no_dates: {path}: record header cut short at byte {pos}")
        length = (data[pos] << 8) | data[pos + 1]
        kind = (data[pos + 2] << 8) | data[pos + 3]
        if length < 4 or pos + length > len(data):
            sys.exit(f"gds_no_dates: {path}: bad record length {length} at byte {pos}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_no_dates: {path}: header record of {length} bytes at byte {pos}, expected 28")
            data[pos + 4:pos + 28] = bytes(24)
            cleared += 1
        pos += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    else:
        sys.exit(f"gds_no_dates: {path}: no ENDLIB record")
    if cleared < 2:
        sys.exit(f"gds_no_dates: {path}: found {cleared} header records, expected the library and a structure")
    open(path, "wb").write(data)
    print(f"gds_no_dates: {path}: cleared the dates of {cleared} header records")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    clear_dates(sys.argv[1])
