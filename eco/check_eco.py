#!/usr/bin/env python3
"""Bounds of the late-kit ECO: what it changed against the signed-off layout."""

import argparse
import re
import sys

from cell_counts import banned_kind

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);?\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
KIT_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")


def read_def(path):
    """Die, pins, special nets and components of a DEF, each section as written."""
    layout = {"die": None, "pins": {}, "special": [], "components": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("DIEAREA"):
                layout["die"] = text
                continue
            if section is None:
                for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    if text.startswith(name + " "):
                        section = name
                        statement = ""
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            statement = statement.strip()
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match:
                    raise ValueError(f"{path}: unread component: {statement[:120]}")
                name, master, rest = match.groups()
                placement = PLACEMENT.search(rest)
                layout["components"][name] = (master, placement.groups() if placement else None)
            elif section == "PINS":
                name = statement.split()[1]
                layout["pins"][name] = " ".join(statement.split())
            else:
                layout["special"].append(" ".join(statement.split()))
            statement = ""
    for key in ("die",):
        if layout[key] is None:
            raise ValueError(f"{path}: no {key}")
    if not layout["components"]:
        raise ValueError(f"{path}: no components")
    return layout


def is_filler(master):
    return master.startswith(("FILLER", "DECAP"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="signed-off DEF")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--limit-pct", type=float, required=True, help="most instances that may change, in percent")
    parser.add_argument("--macro", action="append", default=[], help="macro master")
    args = parser.parse_args()

    start = read_def(args.start)
    eco = read_def(args.eco)
    faults = []

    # Outline, pins and grid
    if start["die"] != eco["die"]:
        faults.append(f"die changed: {start['die']} to {eco['die']}")
    moved_pins = sorted(name for name in start["pins"] if start["pins"][name] != eco["pins"].get(name))
    added_pins = sorted(set(eco["pins"]) - set(start["pins"]))
    if moved_pins or added_pins:
        faults.append(f"pins changed: {len(moved_pins)} moved or removed ({', '.join(moved_pins[:5])}), "
                      f"{len(added_pins)} added")
    if start["special"] != eco["special"]:
        faults.append("the supply grid's wiring differs")

    # Macros
    for name, (master, placement) in start["components"].items():
        if master in args.macro and eco["components"].get(name) != (master, placement):
            faults.append(f"macro {name} moved, turned or removed")

    # Instances, fillers aside, since the ECO lays the fill anew
    cells = {name: value for name, value in start["components"].items() if not is_filler(value[0])}
    after = {name: value for name, value in eco["components"].items() if not is_filler(value[0])}
    added = [name for name in after if name not in cells]
    removed = [name for name in cells if name not in after]
    resized = [name for name in cells if name in after and after[name][0] != cells[name][0]]
    moved = [name for name in cells if name in after and after[name][0] == cells[name][0]
             and after[name][1] != cells[name][1]]
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(cells)
    print(f"instances: {len(cells)} signed off, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved: {changed} changed, {share:.2f}% "
          f"(at most {args.limit_pct:g}%)")
    if share > args.limit_pct:
        faults.append(f"{share:.2f}% of instances changed, over {args.limit_pct:g}%")

    # Banned cells
    banned = []
    for name, (master, _) in after.items():
        match = KIT_CELL.match(master)
        if match and banned_kind(*match.groups()):
            banned.append(f"{name} ({master})")
    print(f"banned cells after the ECO: {len(banned)}")
    if banned:
        faults.append(f"{len(banned)} banned cells remain, such as {', '.join(banned[:3])}")

    print(f"pins {len(start['pins'])}, special net statements {len(start['special'])}, "
          f"macros {sum(1 for master, _ in start['components'].values() if master in args.macro)}")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"ECO BOUNDS FAIL: {len(faults)} faults")
        return 1
    print("ECO BOUNDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
