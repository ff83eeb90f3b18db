#!/usr/bin/env python3
"""Clears the dates of a GDSII stream in place.

  gds_clear_dates.py FILE.gds

BGNLIB and BGNSTR records carry the time of writing and of last access,
twelve 2-byte integers. They are set to zero, as KLayout writes them with
time stamps switched off, so that the same layout gives the same bytes.
Nothing else in the stream changes. The script fails on a stream that it
cannot walk to its ENDLIB record.
"""
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def clear(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    cleared = 0
    while True:
        if position + 4 > len(data):
            raise SystemExit("gds_clear_dates: %s ends before ENDLIB at byte %d" % (path, position))
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise SystemExit("gds_clear_dates: %s has a record of length %d at byte %d"
                             % (path, length, position))
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit("gds_clear_dates: %s has a date record of length %d at byte %d"
                                 % (path, length, position))
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if kind == ENDLIB:
            break
    with open(path, "wb") as handle:
        handle.write(data)
    print("gds_clear_dates: %s, %d date records cleared" % (path, cleared))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    clear(sys.argv[1])
