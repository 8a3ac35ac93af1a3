#!/usr/bin/env python3
"""Picture of a block layout with the cells coloured by unit, the macros and the pin groups, without wiring."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __import__("os").path.dirname(__file__))
from check_layout import read_lef, unescape  # noqa: E402

UNITS = [
    ("u_array", "#1f77b4"),
    ("u_basis", "#2ca02c"),
    ("u_combiner", "#d62728"),
    ("u_capture", "#9467bd"),
    ("u_sequencer", "#e377c2"),
    ("u_store", "#ff7f0e"),
    ("u_regs", "#17becf"),
    ("u_axi", "#bcbd22"),
]
OTHER_COLOUR = "#7f7f7f"
MACRO_COLOUR = "#c8c8c8"
SPARE_COLOUR = "#ffffff"
USED_SPARE_COLOUR = "#ff00ff"

PIN_GROUPS = [
    ("tx_in", r"^tx_in_", "#2ca02c"),
    ("tx_out", r"^tx_out_", "#d62728"),
    ("obs_in", r"^obs_in_", "#9467bd"),
    ("AXI, irq", r"^(s_axi_|irq$)", "#bcbd22"),
    ("slot", r"^slot_", "#ff7f0e"),
    ("scan", r"^scan_", "#8c564b"),
    ("clocks, resets", r"^(clk|axi_clk|rst_n|axi_rst_n)$", "#ffffff"),
]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SWAPPED = {"E", "W", "FE", "FW"}


def sections(path):
    """DIEAREA, COMPONENTS and PINS of a DEF, read past the wiring."""
    die = None
    units = 1000.0
    components = []
    pins = []
    keep = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if keep is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / units for value in numbers[:4])
                elif line.startswith("COMPONENTS "):
                    keep = components
                elif line.startswith("PINS "):
                    keep = pins
                continue
            if line.startswith("END "):
                keep = None
                continue
            statement += line
            if ";" in line:
                keep.append(" ".join(statement.split()))
                statement = ""
    if die is None or not components or not pins:
        sys.exit(f"{path}: no DIEAREA, COMPONENTS or PINS section")
    return units, die, components, pins


def label(text, x, y):
    centred = db.DText(text, db.DTrans(db.DVector(x, y)))
    centred.halign = db.HAlign.HAlignCenter
    centred.valign = db.VAlign.VAlignCenter
    return centred


def macro_label(name):
    match = re.match(r"^u_(capture|store)\.u_(tx_|obs_)?memory\[(\d+)\]", name)
    if not match:
        return name
    kind = {"tx_": "tx", "obs_": "obs", None: "store"}[match.group(2)]
    return f"{kind} {match.group(3)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="dpd", help="the layout's cell name")
    parser.add_argument("--prefix", default="", help="instance path before the units, as u_dpd.")
    parser.add_argument("--spares", default="", help="name prefix of the spare cells, drawn enlarged")
    parser.add_argument("--used", help="file naming the spare cells that a change took, one a line")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes, _ = read_lef(arguments.lef)
    units, die, components, pins = sections(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.top)
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    other_layer = layout.layer(3, 0)
    unit_layers = {unit: layout.layer(10 + index, 0) for index, (unit, _) in enumerate(UNITS)}
    pin_layers = {group: layout.layer(30 + index, 0) for index, (group, _, _) in enumerate(PIN_GROUPS)}
    spare_layer = layout.layer(40, 0)
    used_layer = layout.layer(41, 0)
    label_layer = layout.layer(50, 0)
    pin_label_layer = layout.layer(51, 0)
    unit_label_layer = layout.layer(52, 0)

    top.shapes(outline).insert(db.DBox(*die))

    used = set()
    if arguments.used:
        with open(arguments.used) as handle:
            used = {line.strip() for line in handle if line.strip()}
    spares = 0
    counts = {unit: 0 for unit, _ in UNITS}
    centres = {unit: [0.0, 0.0] for unit, _ in UNITS}
    for statement in components:
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed or PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"no size for {master} in the LEF files")
        width, height = sizes[master]
        if placed.group(4) in SWAPPED:
            width, height = height, width
        x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            top.shapes(label_layer).insert(label(macro_label(name.removeprefix(arguments.prefix)), box.center().x, box.center().y))
            continue
        unit = name[len(arguments.prefix):].split(".", 1)[0] if name.startswith(arguments.prefix) else None
        if arguments.spares and name.startswith(arguments.spares):
            # Spares are drawn a micron wider on each side, or they would not show at this scale
            top.shapes(used_layer if name in used else spare_layer).insert(box.enlarged(0.6, 0.6))
            spares += 1
            used.discard(name)
        elif unit in unit_layers:
            top.shapes(unit_layers[unit]).insert(box)
            counts[unit] += 1
            centres[unit][0] += box.center().x
            centres[unit][1] += box.center().y
        else:
            top.shapes(other_layer).insert(box)

    if arguments.spares and not spares:
        sys.exit(f"no cell named {arguments.spares}* in {arguments.def_file}")
    if used:
        sys.exit(f"{len(used)} used spare cells are not in {arguments.def_file}, such as {sorted(used)[0]}")

    # Pins, drawn larger than they are so that the groups can be seen
    mark = 1.5
    found = {group: [] for group, _, _ in PIN_GROUPS}
    for statement in pins:
        name = unescape(statement.split()[1])
        if name in ("VDD", "VSS"):
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        group = next((group for group, pattern, _ in PIN_GROUPS if re.match(pattern, name)), None)
        if not placed or group is None:
            sys.exit(f"pin {name} is not placed or in no group")
        x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
        top.shapes(pin_layers[group]).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))
        found[group].append((x, y))
    north = []
    for group, points in found.items():
        if not points:
            sys.exit(f"no pin of group {group}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        x = min(max(x, die[0] + 8), die[2] - 8)
        if y > die[3] - 1:
            crowded = any(abs(x - other) < 35 for other in north)
            y = die[3] + (8 if crowded else 3)
            north.append(x)
        else:
            y = die[1] - 4 if y < die[1] + 1 else y + 5
        top.shapes(pin_label_layer).insert(label(group, x, y))
    for unit, count in counts.items():
        if count == 0:
            sys.exit(f"no cell of {unit}")
        centre = db.DVector(centres[unit][0] / count, centres[unit][1] / count)
        top.shapes(unit_label_layer).insert(label(unit, centre.x, centre.y))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "3.5")
    index = view.show_layout(layout, False)
    view.max_hier()

    def show(layer, colour, dither=0, frame=None):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int((frame or colour)[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    show(outline, "#181818", frame="#ffffff")
    show(other_layer, OTHER_COLOUR)
    for unit, colour in UNITS:
        show(unit_layers[unit], colour)
    show(spare_layer, SPARE_COLOUR)
    show(used_layer, USED_SPARE_COLOUR)
    show(macro_layer, MACRO_COLOUR, frame="#ffffff")
    for group, _, colour in PIN_GROUPS:
        show(pin_layers[group], colour)
    show(label_layer, "#000000")
    show(pin_label_layer, "#ffffff")
    show(unit_label_layer, "#ffffff")

    view.zoom_box(db.DBox(die[0] - 8, die[1] - 8, die[2] + 8, die[3] + 12))
    height = int(arguments.width * (die[3] - die[1] + 20) / (die[2] - die[0] + 16))
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture {arguments.out}: " + ", ".join(f"{unit} {count}" for unit, count in counts.items())
          + (f", spares {spares}" if arguments.spares else ""))


if __name__ == "__main__":
    main()
