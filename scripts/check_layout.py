#!/usr/bin/env python3
"""Holds a placed dpd layout and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import os
import re
import sys

UTILIZATION = 0.52
ASPECT_RATIO = 1.5
BAND_DENSITY = 0.55
CAPTURE_CHANNEL = 6.0
STORE_CHANNEL = 20.0
SCAN_CHAINS = 16
AXI_CHAIN = 15
UPRIGHT = {"N", "S", "FN", "FS"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_EDGES = [
    (re.compile(r"^tx_in_"), "west"),
    (re.compile(r"^tx_out_"), "east"),
    (re.compile(r"^obs_in_"), "south"),
    (re.compile(r"^(s_axi_|irq$|slot_|clk$|axi_clk$|rst_n$|axi_rst_n$|scan_)"), "north"),
]


def unescape(name):
    return name.replace("\\", "")


# Library views

def read_lef(paths):
    """Size of each macro or cell, and for blocks the side of the die that holds their signal pins."""
    sizes = {}
    pin_sides = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin_sides[macro] = set()
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and macro and pin and pin not in ("VDD", "VSS"):
                    pin_sides[macro].add(float(words[1]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    edges = {}
    for name, xs in pin_sides.items():
        if xs and name in sizes:
            edges[name] = "west" if max(xs) < sizes[name][0] / 2 else "east"
    return sizes, edges


# Layout

class Layout:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.regions = {}
        self.groups = {}
        self.die = None
        self.units = 1000.0
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units,
                              (x + count_x * max(step_x, 1)) / self.units, y / self.units))
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            name, master = unescape(words[1]), words[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units, placed.group(4))
            self.components[name] = (master, location)
        for statement in self.section(text, "PINS"):
            name = unescape(statement.split()[1])
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units) if placed else None
            self.pins[name] = (location, layers, unescape(net.group(1)) if net else name)
        for statement in self.section(text, "NETS"):
            name = unescape(statement.split()[1])
            head = statement.split("+")[0]
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for statement in self.section(text, "REGIONS"):
            name = statement.split()[1]
            numbers = [int(value) / self.units for value in re.findall(r"-?\d+", statement.split(";")[0].split(name, 1)[1])]
            self.regions[name] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
        for statement in self.section(text, "GROUPS"):
            words = statement.replace(";", " ").split()
            members = []
            for word in words[2:]:
                if word == "+":
                    break
                members.append(unescape(word))
            self.groups[words[1]] = members

    @staticmethod
    def section(text, keyword):
        match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    def core(self):
        heights = sorted({row[1] for row in self.rows})
        row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        x0 = min(row[0] for row in self.rows)
        x1 = max(row[2] for row in self.rows)
        return x0, heights[0], x1, heights[-1] + row_height


def box(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def facing_edge(pin_edge, orientation):
    """The side that a macro's pin edge faces once the macro is oriented."""
    flips = orientation in ("FN", "S")
    if not flips:
        return pin_edge
    return "east" if pin_edge == "west" else "west"


# Checks

class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            # A file of settings that includes another from its own folder
            included = re.match(r"^\s*include\s+(.+?)\s*$", line)
            if included:
                name = re.sub(r"\$\(.*\)", "", included.group(1))
                settings.update(read_settings(os.path.join(os.path.dirname(path), name)))
                continue
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def netlist_area(path, sizes):
    area = 0.0
    cell = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\($")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match and match.group(1) in sizes and not match.group(1).startswith("fakeram"):
                width, height = sizes[match.group(1)]
                area += width * height
    return area


def check_floorplan(report, floorplan, sizes, synthesized_area, settings):
    x0, y0, x1, y1 = floorplan.core()
    core_area = (x1 - x0) * (y1 - y0)
    macro_area = sum(sizes[master][0] * sizes[master][1]
                     for master, _ in floorplan.components.values() if master.startswith("fakeram"))
    utilization = (synthesized_area + macro_area) / core_area
    report.expect(abs(utilization - UTILIZATION) <= 0.01,
                  f"utilization at the floorplan is {utilization:.3f}, not {UTILIZATION}")
    aspect = (x1 - x0) / (y1 - y0)
    report.expect(abs(aspect - ASPECT_RATIO) <= 0.03, f"core is {aspect:.2f} times as wide as tall, not {ASPECT_RATIO}")
    for name, built in (("DIE_AREA", floorplan.die), ("CORE_AREA", (x0, y0, x1, y1))):
        fixed = [float(value) for value in settings.get(name, "").split()]
        report.expect(len(fixed) == 4 and all(abs(a - b) < 0.001 for a, b in zip(fixed, built)),
                      f"{name} is '{settings.get(name)}', the floorplan has {' '.join(f'{v:.3f}' for v in built)}")

    band = floorplan.regions.get("array")
    report.expect(band is not None, "no placement region holds u_array")
    if band:
        band_area = sum((bx1 - bx0) * (by1 - by0) for bx0, by0, bx1, by1 in band)
        cells = sum(sizes[floorplan.components[name][0]][0] * sizes[floorplan.components[name][0]][1]
                    for name in floorplan.groups.get("array", []) if name in floorplan.components)
        density = cells / band_area
        report.expect(density <= BAND_DENSITY + 0.005,
                      f"centre band is {density:.3f} full at the floorplan, over {BAND_DENSITY}")
        array = settings.get("UNIT_PREFIX", "") + "u_array."
        report.expect(all(name.startswith(array) for name in floorplan.groups.get("array", [])),
                      "the centre band's group holds cells outside u_array")
    print(f"floorplan: core {x1 - x0:.1f} x {y1 - y0:.1f} um, utilization {utilization:.3f}")


def check_macros(report, layout, sizes, pin_edges, settings):
    x0, y0, x1, y1 = layout.core()
    centre = (x0 + x1) / 2
    halo = float(settings.get("MACRO_ROWS_HALO_X", 1))
    macros = {name: (master, location) for name, (master, location) in layout.components.items()
              if master.startswith("fakeram")}
    capture = {name: value for name, value in macros.items() if value[0] == "fakeram_256x64"}
    store = {name: value for name, value in macros.items() if value[0] == "fakeram7_64x256"}
    report.expect(len(capture) == 8 and len(store) == 2,
                  f"found {len(capture)} capture and {len(store)} store macros, not 8 and 2")
    boxes = {}
    for name, (master, location) in macros.items():
        report.expect(location is not None, f"macro {name} is not placed")
        if location is None:
            continue
        report.expect(location[2] in UPRIGHT,
                      f"macro {name} is in orientation {location[2]}, so its M4 supply pins miss the M5 straps")
        boxes[name] = box(location, sizes[master])
        bx0, by0, bx1, by1 = boxes[name]
        report.expect(bx0 >= x0 - 1e-3 and by0 >= y0 - 1e-3 and bx1 <= x1 + 1e-3 and by1 <= y1 + 1e-3,
                      f"macro {name} lies outside the core")

    # Pairs: two macros side by side whose pin edges face the channel between them
    def pairs(group, least):
        ordered = sorted((boxes[name][0], name) for name in group if name in boxes)
        found = []
        for (_, left), (_, right) in zip(ordered, ordered[1:]):
            left_face = facing_edge(pin_edges[macros[left][0]], macros[left][1][2])
            right_face = facing_edge(pin_edges[macros[right][0]], macros[right][1][2])
            if left_face == "east" and right_face == "west":
                channel = boxes[right][0] - boxes[left][2]
                found.append((left, right, channel))
                report.expect(channel >= least - 1e-3,
                              f"channel between {left} and {right} is {channel:.2f} um, under {least}")
        return found

    observation = [name for name in capture if "obs_memory" in name]
    transmit = [name for name in capture if "tx_memory" in name]
    report.expect(len(pairs(observation, CAPTURE_CHANNEL)) == 2, "observation macros do not form two facing pairs")
    report.expect(len(pairs(transmit, CAPTURE_CHANNEL)) == 2, "transmit macros do not form two facing pairs")
    report.expect(len(pairs(list(store), STORE_CHANNEL)) == 1, "store macros do not face each other over a channel")
    report.expect(all(boxes[name][1] - y0 < 1e-3 for name in capture if name in boxes),
                  "capture macros are not in a row along the south edge")
    report.expect(all(boxes[name][2] <= centre for name in observation if name in boxes),
                  "observation macros are not in the south-west")
    report.expect(all(boxes[name][0] >= centre for name in transmit if name in boxes),
                  "transmit macros are not in the south-east")
    report.expect(all(y1 - boxes[name][3] < 0.5 for name in store if name in boxes)
                  and len(store) == 2 and min(boxes[name][2] for name in store if name in boxes) < centre
                  < max(boxes[name][0] for name in store if name in boxes),
                  "store macros do not sit at the north-centre about the centre line")

    # Keep-outs: no standard cell inside a macro's halo
    intruders = []
    for name, (master, location) in layout.components.items():
        if location is None or master.startswith("fakeram") or master not in sizes:
            continue
        cx0, cy0, cx1, cy1 = box(location, sizes[master])
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            if cx0 < mx1 + halo and cx1 > mx0 - halo and cy0 < my1 + halo and cy1 > my0 - halo:
                intruders.append((name, macro))
    report.expect(not intruders, f"{len(intruders)} cells inside macro keep-outs, such as {intruders[:3]}")


def check_pins(report, layout):
    dx0, dy0, dx1, dy1 = layout.die
    centre = (dx0 + dx1) / 2
    for name, (location, layers, _) in layout.pins.items():
        if name in ("VDD", "VSS"):
            report.expect(layers and all(layer == "M9" for layer in layers), f"supply pin {name} is not on M9")
            continue
        report.expect(location is not None, f"pin {name} is not placed")
        if location is None:
            continue
        report.expect(all(layer in SIGNAL_LAYERS for layer in layers), f"pin {name} is on {layers}, above M7")
        x, y = location
        distances = {"west": x - dx0, "east": dx1 - x, "south": y - dy0, "north": dy1 - y}
        edge = min(distances, key=distances.get)
        wanted = next((side for pattern, side in PIN_EDGES if pattern.match(name)), None)
        report.expect(wanted is not None, f"pin {name} belongs to no pin group")
        report.expect(wanted is None or edge == wanted, f"pin {name} is on the {edge} edge, not the {wanted}")
        if name.startswith("obs_in_"):
            report.expect(x < centre, f"pin {name} is east of the centre")


def check_scan(report, layout):
    loads = collections.defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = layout.components.get(inst, ("", None))[0]
            if pin in ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"):
                driver[net] = (inst, master)
            else:
                loads[net].append((inst, pin, master))
    ports = collections.defaultdict(list)
    for name, (_, _, net) in layout.pins.items():
        ports[net].append(name)

    def clock_root(net, depth=0):
        if depth > 64:
            return None
        for port in ports.get(net, []):
            if port in ("clk", "axi_clk"):
                return port
        if net not in driver:
            return None
        inst, master = driver[net]
        pin = "CLK" if CLOCK_GATE.match(master) else "A" if PASS_THROUGH.match(master) else None
        if pin is None or (inst, pin) not in pin_net:
            return None
        return clock_root(pin_net[(inst, pin)], depth + 1)

    def next_stage(net, depth=0):
        """The scan input or scan output port that a net reaches through buffers and inverters."""
        found = []
        for inst, pin, master in loads.get(net, []):
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master) and depth < 16:
                out = pin_net.get((inst, "Y"))
                if out:
                    found.extend(next_stage(out, depth + 1))
        for port in ports.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port))
        return sorted(set(found))

    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    chained = {}
    for index in range(SCAN_CHAINS):
        port = f"scan_in[{index}]"
        if port not in layout.pins or f"scan_out[{index}]" not in layout.pins:
            report.expect(False, f"the layout has no pins for scan chain {index}")
            continue
        net = layout.pins[port][2]
        chain = []
        end = None
        steps = next_stage(net) if net else []
        while steps:
            report.expect(len(steps) == 1, f"chain {index} forks after {chain[-1] if chain else port}")
            kind, name = steps[0]
            if kind == "port":
                end = name
                break
            if name in chained or name in chain:
                report.expect(False, f"flop {name} is in more than one place of the chains")
                break
            chain.append(name)
            steps = next_stage(pin_net.get((name, "QN")))
        report.expect(end == f"scan_out[{index}]", f"chain {index} from {port} ends at {end}, not scan_out[{index}]")
        domains = collections.Counter(clock_root(pin_net.get((name, "CLK"))) for name in chain)
        wanted = "axi_clk" if index == AXI_CHAIN else "clk"
        report.expect(chain and set(domains) == {wanted},
                      f"chain {index} holds flops of {dict(domains)}, not {wanted} alone")
        for name in chain:
            chained[name] = index
        print(f"scan chain {index:2d}: {len(chain):5d} flops on {wanted}")
    unchained = scan_flops - set(chained)
    report.expect(not unchained, f"{len(unchained)} scan flops in no chain, such as {sorted(unchained)[:3]}")

    def reached(net, depth=0):
        for inst, pin, master in loads.get(net, []):
            if PASS_THROUGH.match(master) and depth < 16 and (inst, "Y") in pin_net:
                yield from reached(pin_net[(inst, "Y")], depth + 1)
            else:
                yield inst, master

    # Reset synchronizers: plain flops whose data comes from a reset pin
    for reset in ("rst_n", "axi_rst_n"):
        net = layout.pins.get(reset, (None, None, None))[2]
        first = [inst for inst, master in reached(net) if "DFF" in master or master.startswith("SDF")]
        report.expect(first and not any(name in chained for name in first),
                      f"the first synchronizer stage of {reset} is missing or in a scan chain")


def check_settings(report, settings):
    report.expect(settings.get("MAX_ROUTING_LAYER") == "M7", "signal routing does not stop at M7")
    report.expect(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, "signal routing starts outside M1 to M7")
    report.expect(int(settings.get("SCAN_CHAINS", 0)) == SCAN_CHAINS, f"the flow does not stitch {SCAN_CHAINS} chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan-def", required=True, help="layout at the floorplan")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--synth-netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro views")
    arguments = parser.parse_args()

    sizes, pin_edges = read_lef(arguments.lef)
    settings = read_settings(arguments.config)
    floorplan = Layout(arguments.floorplan_def)
    placed = Layout(arguments.placed)
    report = Report()
    check_floorplan(report, floorplan, sizes, netlist_area(arguments.synth_netlist, sizes), settings)
    check_macros(report, placed, sizes, pin_edges, settings)
    check_pins(report, placed)
    check_scan(report, placed)
    check_settings(report, settings)

    for failure in report.failures:
        print(f"FAIL: {failure}")
    print(f"{report.passes} passed, {len(report.failures)} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
