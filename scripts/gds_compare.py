#!/usr/bin/env python3
"""Compare two GDS files record by record, apart from their dates.

Every GDS library header (BGNLIB) and structure header (BGNSTR) carries the
time it was written, so two streams of the same layout differ there. This
zeroes those dates and compares the rest byte for byte. Exit 0 and
"GDS SAME" when only dates differ, exit 1 and "GDS DIFFER" otherwise, and an
error on a file that does not parse as GDS records.

  gds_compare.py A.gds B.gds
"""
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def without_dates(path):
    data = bytearray(open(path, "rb").read())
    i = 0
    headers = 0
    while True:
        if i + 4 > len(data):
            sys.exit(f"{path}: ends at byte {i} without an ENDLIB record")
        length = (data[i] << 8) | data[i + 1]
        kind = data[i + 2]
        if length < 4 or i + length > len(data):
            sys.exit(f"{path}: record of length {length} at byte {i} does not parse")
        if kind in (BGNLIB, BGNSTR):
            data[i + 4:i + length] = bytes(length - 4)
            headers += 1
        i += length
        if kind == ENDLIB:
            return bytes(data[:i]), headers


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, headers_first = without_dates(sys.argv[1])
    second, headers_second = without_dates(sys.argv[2])
    if first == second:
        print(f"GDS SAME apart from the dates of {headers_first} headers: {sys.argv[1]} {sys.argv[2]}")
        return 0
    offset = next((k for k, (x, y) in enumerate(zip(first, second)) if x != y), min(len(first), len(second)))
    print(f"GDS DIFFER from byte {offset} ({len(first)} and {len(second)} bytes, "
          f"{headers_first} and {headers_second} headers): {sys.argv[1]} {sys.argv[2]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
