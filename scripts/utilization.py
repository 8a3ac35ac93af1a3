#!/usr/bin/env python3
"""Die, core and utilization of a dpd layout at the floorplan and after placement."""

import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDFH(x\d)_ASAP7_75t_(\w+)$")


def read_lef(paths):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                sys.exit(f"{path}: macro {name} has no size")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(name)
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit("no cell sizes in the LEF files")
    return sizes, blocks, sites


def read_def(path, sizes, blocks, sites):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and rows and components):
        sys.exit(f"{path}: no units, die area, rows or components")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    # The core is the extent of the rows.
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            sys.exit(f"{path}: row site {site} is not in the LEF files")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + int(count_x) * width)
        y1 = max(y1, y + int(count_y) * height)

    statements = [item.strip() for item in components.group(2).split(";") if item.strip()]
    if len(statements) != int(components.group(1)):
        sys.exit(f"{path}: {len(statements)} components where the header counts {components.group(1)}")
    cell_area = macro_area = plain_area = 0.0
    cells = macros = scan_flops = twinless = 0
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"{path}: cannot read component '{statement[:60]}'")
        master = words[2]
        if master not in sizes:
            sys.exit(f"{path}: master {master} is not in the LEF files")
        width, height = sizes[master]
        if master in blocks:
            macro_area += width * height
            macros += 1
        elif not PHYSICAL_ONLY.match(master):
            cell_area += width * height
            cells += 1
            scan = SCAN_FLOP.match(master)
            if scan:
                scan_flops += 1
                width, height = sizes.get(f"DFFHQN{scan.group(1)}_ASAP7_75t_{scan.group(2)}", (0.0, 0.0))
                if width == 0.0:
                    twinless += 1
            plain_area += width * height
    return {
        "path": path,
        "die": (die_box[2] - die_box[0], die_box[3] - die_box[1]),
        "core": (x1 - x0, y1 - y0),
        "cells": cells,
        "cell_area": cell_area,
        "plain_area": None if twinless else plain_area,
        "scan_flops": scan_flops,
        "macros": macros,
        "macro_area": macro_area,
    }


def describe(stage, layout):
    die_width, die_height = layout["die"]
    core_width, core_height = layout["core"]
    core_area = core_width * core_height
    utilization = 100.0 * (layout["cell_area"] + layout["macro_area"]) / core_area
    print(f"{stage}: {layout['path']}")
    print(f"{stage}: die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:.0f} um2), "
          f"core {core_width:.2f} x {core_height:.2f} um ({core_area:.0f} um2)")
    print(f"{stage}: {layout['cells']} cells of {layout['cell_area']:.0f} um2 with {layout['scan_flops']} scan flops, "
          f"{layout['macros']} macros of {layout['macro_area']:.0f} um2, utilization {utilization:.1f}%")
    if layout["plain_area"] is None:
        return None
    plain = 100.0 * (layout["plain_area"] + layout["macro_area"]) / core_area
    print(f"{stage}: utilization {plain:.1f}% with plain flops in place of the scan flops")
    return plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--target", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed difference in points")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes, blocks, sites = read_lef(arguments.lef)
    # The core is sized on the synthesized netlist, whose flops become scan flops
    # only after the floorplan, so the start is counted with their plain twins.
    start = describe("floorplan", read_def(arguments.floorplan, sizes, blocks, sites))
    describe("placed", read_def(arguments.placed, sizes, blocks, sites))
    if start is None:
        print("UTILIZATION FAIL: a scan flop at the floorplan has no plain twin in the kit")
        sys.exit(1)
    if abs(start - arguments.target) <= arguments.tolerance:
        print(f"UTILIZATION PASS: {start:.1f}% at the floorplan, target {arguments.target:g}%")
        return
    print(f"UTILIZATION FAIL: {start:.1f}% at the floorplan, target {arguments.target:g}% "
          f"within {arguments.tolerance:g} points")
    sys.exit(1)


if __name__ == "__main__":
    main()
