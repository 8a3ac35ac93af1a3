#!/usr/bin/env python3
"""Held nets at the faults that the changed nets' route left, added to the changed nets."""

import argparse
import re
import sys

MARKER = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LOWER_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
LOWER_VIAS = {"VIA12", "VIA23", "VIA34", "VIA45"}


def net_statements(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no NETS section")
    return units, re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M)


def pieces(statement):
    """Each wire, patch or via of a net as (layer, x0, y0, x1, y1, via) in database units."""
    if "+ ROUTED" not in statement:
        return
    routing = statement.split("+ ROUTED", 1)[1].rstrip(" ;\n")
    for text in re.split(r"\bNEW\b", routing):
        words = text.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(text.split("RECT")[0]):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
        if not points:
            continue
        via = words[-1] if re.fullmatch(r"VIA\w+|\w*via\w*", words[-1], re.I) else None
        rect = re.search(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", text)
        if rect:
            x, y = points[0]
            dx0, dy0, dx1, dy1 = map(int, rect.groups())
            yield layer, x + dx0, y + dy0, x + dx1, y + dy1, None
        else:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            yield layer, min(xs), min(ys), max(xs), max(ys), via


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the router's report of the faults left")
    parser.add_argument("--def", dest="def_file", required=True, help="the patched layout")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line; the neighbours are added")
    parser.add_argument("--reach", type=float, default=0.1, help="um from a fault to a held wire")
    arguments = parser.parse_args()

    with open(arguments.drc) as handle:
        markers = [(float(x0), float(y0), float(x1), float(y1), layer)
                   for x0, y0, x1, y1, layer in MARKER.findall(handle.read())]
    if not markers:
        sys.exit(f"{arguments.drc}: no fault found")
    with open(arguments.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}

    units, statements = net_statements(arguments.def_file)
    reach = arguments.reach * units
    added = []
    for statement in statements:
        name = statement.split()[1].replace("\\", "")
        if name in changed or "+ USE CLOCK" in statement or name.startswith("clknet"):
            continue
        shapes = list(pieces(statement))
        # A net with wiring above M5 stays held, so that no upper mask changes
        if any(layer not in LOWER_LAYERS or (via and via not in LOWER_VIAS) for layer, *_, via in shapes):
            continue
        near = False
        for x0, y0, x1, y1, marker_layer in markers:
            box = [value * units for value in (x0, y0, x1, y1)]
            for layer, sx0, sy0, sx1, sy1, via in shapes:
                if layer != marker_layer and not (via and marker_layer in via_layers(via)):
                    continue
                if sx0 - reach <= box[2] and box[0] <= sx1 + reach and sy0 - reach <= box[3] and box[1] <= sy1 + reach:
                    near = True
                    break
            if near:
                break
        if near:
            added.append(name)

    if not added:
        sys.exit("no held net lies at the faults left")
    with open(arguments.nets, "a") as handle:
        handle.write("".join(f"{name}\n" for name in added))
    print(f"Held nets at the {len(markers)} faults left, routed again with the changed nets: {', '.join(added)}")


def via_layers(via):
    match = re.match(r"VIA(\d)(\d)", via)
    return {f"M{match.group(1)}", f"M{match.group(2)}"} if match else set()


if __name__ == "__main__":
    main()
