#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates of BGNLIB
and BGNSTR records, which the stream writer sets to the time of writing.

usage: gds_compare.py A.gds B.gds
Exits 0 and says so when every other record is equal, 1 at the first record
that differs or when one file has more records.
"""
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4:
            if any(data[position:]):
                sys.exit("gds_compare: %s: bad record at byte %d" % (path, position))
            return  # zero padding after ENDLIB
        yield bytes([kind]) if kind in DATED else data[position:position + length]
        position += length


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    count = 0
    left = records(sys.argv[1])
    right = records(sys.argv[2])
    while True:
        a = next(left, None)
        b = next(right, None)
        if a is None and b is None:
            break
        count += 1
        if a != b:
            print("gds_compare: DIFFER at record %d" % count)
            sys.exit(1)
    print("gds_compare: SAME, %d records equal apart from BGNLIB and BGNSTR dates" % count)


if __name__ == "__main__":
    main()
