#!/usr/bin/env python3
"""Cell counts of a gate netlist: threshold flavours and the cells that the late kit update bans."""

import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\s")
FRACTIONAL_DRIVE = re.compile(r"x\d*p\d+")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def banned_kind(name, flavour):
    """Why the late kit update bans a kit cell (name without its _ASAP7_75t_ suffix), or None."""
    if name.startswith(PHYSICAL_ONLY):
        return None
    sequential = name.startswith(SEQUENTIAL)
    if sequential and flavour == "SL":
        return "SLVT flip-flop"
    if not sequential and FRACTIONAL_DRIVE.search(name):
        return "fractional-drive logic"
    return None


def count(path):
    flavours = collections.Counter()
    banned = collections.Counter()
    total = 0
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match:
                continue
            name, flavour = match.groups()
            if name.startswith(PHYSICAL_ONLY):
                continue
            total += 1
            flavours[FLAVOURS[flavour]] += 1
            kind = banned_kind(name, flavour)
            if kind:
                banned[kind] += 1
    return total, flavours, banned


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_counts.py NETLIST")
    total, flavours, banned = count(sys.argv[1])
    if total == 0:
        sys.exit(f"no kit cells found in {sys.argv[1]}")
    print(f"cells {total}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        if flavours[flavour]:
            print(f"{flavour} {flavours[flavour]} ({100.0 * flavours[flavour] / total:.1f}%)")
    banned_total = sum(banned.values())
    print(f"banned by the late kit update {banned_total} ({100.0 * banned_total / total:.2f}%)")
    for kind, number in sorted(banned.items()):
        print(f"  {kind} {number}")


if __name__ == "__main__":
    main()
