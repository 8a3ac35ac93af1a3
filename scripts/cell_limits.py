#!/usr/bin/env python3
"""Share of SLVT cells, or of cells that the late kit update bans, in a gate netlist against a limit."""

import argparse
import re
import sys

from cell_counts import count

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def instances(path, macros):
    """Kit cells found by a looser pattern than the counter's, to be sure that it missed none."""
    found = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) == "module":
                continue
            master = match.group(1)
            if KIT_CELL.search(master):
                found += 0 if PHYSICAL_ONLY.match(master) else 1
            elif master not in macros:
                sys.exit(f"{path}: instance {match.group(2)} of {master}, which is neither a kit cell nor a macro")
    return found


def main():
    parser = argparse.ArgumentParser()
    limit = parser.add_mutually_exclusive_group(required=True)
    limit.add_argument("--slvt-limit", type=float, help="largest SLVT share of instances in percent")
    limit.add_argument("--banned-limit", type=float, help="largest share of banned cells in percent")
    parser.add_argument("--macro", action="append", default=[], help="a macro master, which is no kit cell")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    total, flavours, banned = count(arguments.netlist)
    if total == 0:
        sys.exit(f"{arguments.netlist}: no kit cells found")
    seen = instances(arguments.netlist, set(arguments.macro))
    if seen != total:
        sys.exit(f"{arguments.netlist}: {seen} kit cell instances, of which only {total} were counted")

    if arguments.slvt_limit is not None:
        share = 100.0 * flavours["SLVT"] / total
        print(f"{arguments.netlist}: {flavours['SLVT']} SLVT cells of {total} instances ({share:.1f}%)")
        for flavour in ("RVT", "LVT"):
            print(f"  {flavour} {flavours[flavour]} ({100.0 * flavours[flavour] / total:.1f}%)")
        verdict = "PASS" if share <= arguments.slvt_limit else "FAIL"
        print(f"SLVT SHARE {verdict}: {share:.1f}% of instances, limit {arguments.slvt_limit:g}%")
    else:
        number = sum(banned.values())
        share = 100.0 * number / total
        print(f"{arguments.netlist}: {number} cells banned by the late kit update, of {total} instances ({share:.2f}%)")
        for kind, kind_number in sorted(banned.items()):
            print(f"  {kind} {kind_number}")
        verdict = "PASS" if share <= arguments.banned_limit else "FAIL"
        print(f"BANNED CELLS {verdict}: {share:.2f}% of instances, limit {arguments.banned_limit:g}%")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
