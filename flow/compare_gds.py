#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates of the library and structure
headers (BGNLIB, BGNSTR), which each write of the same layout changes.

Exits 0 and prints the record count when they are equal, and 1 at the first record that differs,
when one file is longer, or when a file ends inside a record or without ENDLIB.
"""
import struct
import sys

ENDLIB = 0x04  # record types: BGNLIB 0x01 and BGNSTR 0x05 carry dates
DATED = (0x01, 0x05)


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"compare_gds: {path} ends inside a record header")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"compare_gds: {path} has a broken record at byte {position}")
        body = data[position + 4:position + length]
        yield kind, (b"" if kind in DATED else body)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"compare_gds: {path} has no ENDLIB")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_gds.py FIRST.gds SECOND.gds")
    first, second = records(sys.argv[1]), records(sys.argv[2])
    count = 0
    for a, b in zip(first, second):
        count += 1
        if a != b:
            print(f"compare_gds: record {count} differs (types {a[0]:#04x} and {b[0]:#04x})")
            sys.exit(1)
    for _ in first:
        print("compare_gds: the first file has more records")
        sys.exit(1)
    for _ in second:
        print("compare_gds: the second file has more records")
        sys.exit(1)
    print(f"compare_gds: equal apart from header dates, {count} records")


if __name__ == "__main__":
    main()
