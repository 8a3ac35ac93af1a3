#!/usr/bin/env python3
"""Copy of the installed ASAP7 kit with the late kit update applied, checked against the original."""

import argparse
import concurrent.futures
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

from cell_counts import banned_kind

# Banned cells follow the netlist count's rule, in which an SLVT flip-flop is
# any SLVT state element. That takes in the SLVT latches and clock gates with
# every cell that has an ff group, so that no cell left in the copy can fail
# the count. The flow never maps to latches or to SLVT clock gates anyway.

# The update's own figures, by metal layer. The self-check always holds the copy to these.
UPDATE_FACTORS = {"M1": 1.08, "M2": 1.08, "M3": 1.08, "M4": 1.05, "M5": 1.05, "M6": 1.05, "M7": 1.05}

RATIO_TOLERANCE = 1e-8
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")


# Kit files

def read_bytes(path):
    data = Path(path).read_bytes()
    return gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data


def write_bytes(path, data, compressed):
    if compressed:
        with open(path, "wb") as raw, gzip.GzipFile(Path(path).name, "wb", 6, raw, mtime=0) as stream:
            stream.write(data)
    else:
        Path(path).write_bytes(data)


def is_gzip(path):
    with open(path, "rb") as stream:
        return stream.read(2) == b"\x1f\x8b"


def cell_flavour(name):
    match = KIT_CELL.match(name)
    if not match:
        raise ValueError(f"{name} is not an ASAP7 kit cell name")
    return match.groups()


def ban(name):
    return banned_kind(*cell_flavour(name))


def cut(data, spans):
    kept = []
    start = 0
    for first, last in spans:
        kept.append(data[start:first])
        start = last
    kept.append(data[start:])
    return b"".join(kept)


def line_span(data, start, end):
    """The whole lines from start to end, with the newline after end."""
    first = data.rfind(b"\n", 0, start) + 1
    if data[first:start].strip():
        raise ValueError(f"text before a cell on its first line, at byte {first}")
    newline = data.find(b"\n", end)
    last = len(data) if newline < 0 else newline + 1
    if data[end:last].strip():
        raise ValueError(f"text after a cell on its last line, at byte {end}")
    return first, last


# Liberty

LIBERTY_CELL = re.compile(rb'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)[ \t]*\{', re.M)
LIBERTY_TOKEN = re.compile(rb'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}]', re.S)
STATE_GROUP = {
    "ff": re.compile(rb"^[ \t]*ff[ \t]*\(", re.M),
    "latch": re.compile(rb"^[ \t]*latch[ \t]*\(", re.M),
    "clock gate": re.compile(rb"^[ \t]*clock_gating_integrated_cell[ \t]*:", re.M),
}


def liberty_cells(data):
    """Each cell group of the library as (name, first byte, byte after its last line)."""
    headers = {match.end() - 1: match for match in LIBERTY_CELL.finditer(data)}
    cells = []
    depth = 0
    open_cell = None
    for token in LIBERTY_TOKEN.finditer(data):
        text = token.group()
        if text == b"{":
            if token.start() in headers:
                if depth != 1:
                    raise ValueError(f"cell group at depth {depth}, byte {token.start()}")
                open_cell = headers.pop(token.start())
            depth += 1
        elif text == b"}":
            depth -= 1
            if depth == 1 and open_cell is not None:
                first, last = line_span(data, open_cell.start(), token.end())
                cells.append((open_cell.group(1).decode(), first, last))
                open_cell = None
            if depth < 0:
                raise ValueError(f"unbalanced braces at byte {token.start()}")
    if depth != 0 or headers:
        raise ValueError("unbalanced braces, or a cell header outside the library group")
    return cells


def state_groups(text):
    return {group for group, pattern in STATE_GROUP.items() if pattern.search(text)}


def copy_liberty(source, target):
    data = read_bytes(source)
    cells = liberty_cells(data)
    removed = [(name, first, last) for name, first, last in cells if ban(name)]
    write_bytes(target, cut(data, [(first, last) for _, first, last in removed]), is_gzip(source))
    return [name for name, _, _ in removed], len(cells)


# LEF

LEF_MACRO = re.compile(rb"^MACRO[ \t]+(\S+)[ \t]*\r?$", re.M)


def lef_macros(data):
    macros = []
    for match in LEF_MACRO.finditer(data):
        name = match.group(1)
        end = re.compile(rb"^END[ \t]+" + re.escape(name) + rb"[ \t]*\r?$", re.M).search(data, match.end())
        if not end:
            raise ValueError(f"MACRO {name.decode()} has no END")
        first, last = line_span(data, match.start(), end.end())
        macros.append((name.decode(), first, last))
    return macros


def copy_lef(source, target):
    data = read_bytes(source)
    macros = lef_macros(data)
    removed = [(name, first, last) for name, first, last in macros if ban(name)]
    write_bytes(target, cut(data, [(first, last) for _, first, last in removed]), is_gzip(source))
    return [name for name, _, _ in removed], len(macros)


def routing_layers(tech_lef):
    """Routing layer names in the order of the technology LEF, which is OpenRCX's metal numbering."""
    layers = []
    name = None
    for line in read_bytes(tech_lef).decode().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name and name not in layers:
            layers.append(name)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
    return layers


# Extraction rules
# A DIST row of a capacitance table is: spacing, coupling capacitance, fringe
# capacitance, resistance. The first number after "Metal" names the layer that
# the table belongs to, also in "Metal 3 OVER 2 UNDER 5" and in DIAGUNDER
# tables, so coupling to a neighbouring layer scales with the table's own
# layer. RESOVER tables hold resistance only and are copied unchanged.

RULES_TABLE = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
CAPACITANCE_COLUMNS = (1, 2)


def rules_rows(lines):
    """Each DIST row of the rules as (line index, metal number, whether it is a capacitance table)."""
    metal = None
    capacitance = False
    in_table = False
    rows = []
    for index, line in enumerate(lines):
        words = line.split()
        header = RULES_TABLE.match(line)
        if header:
            metal = int(header.group(1))
            capacitance = header.group(2) != "RESOVER"
        elif words[:2] == ["DIST", "count"]:
            if metal is None:
                raise ValueError(f"line {index + 1}: DIST table before any Metal header")
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table:
            if len(words) != 4 or not all(NUMBER.match(word) for word in words):
                raise ValueError(f"line {index + 1}: unexpected DIST row '{line}'")
            rows.append((index, metal, capacitance))
    if in_table:
        raise ValueError("the last DIST table has no END DIST")
    return rows


def scaled(word, factor):
    value = float(word)
    return word if value == 0 or factor == 1.0 else f"{value * factor:.9g}"


def copy_rules(source, target, factor_of_metal):
    lines = read_bytes(source).decode().split("\n")
    for index, metal, capacitance in rules_rows(lines):
        factor = factor_of_metal(metal)
        if not capacitance or factor == 1.0:
            continue
        parts = re.split(r"(\s+)", lines[index])
        words = parts[0::2]
        for column in CAPACITANCE_COLUMNS:
            words[column] = scaled(words[column], factor)
        parts[0::2] = words
        lines[index] = "".join(parts)
    Path(target).write_text("\n".join(lines))


def layer_count(lines):
    counts = [int(line.split()[1]) for line in lines if line.startswith("LayerCount")]
    if len(counts) != 1:
        raise ValueError("no single LayerCount line in the extraction rules")
    return counts[0]


# Wire model for estimates
# set_wire_rc stands for wire whose layers are not known yet. Signals are
# routed from M2, and clock nets, though routed from M4, reach their pins over
# M2 and M3, so both take the largest factor to keep the estimate pessimistic.

SET_RC_VALUE = r"(-{option}\s+)(\S+)"


def set_rc_lines(lines):
    """Each set_layer_rc or set_wire_rc line as (index, layer or wire kind)."""
    found = []
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-layer" in words:
            found.append((index, words[words.index("-layer") + 1]))
        elif words[:1] == ["set_wire_rc"]:
            kinds = [word for word in words if word in ("-signal", "-clock")]
            if len(kinds) != 1:
                raise ValueError(f"set_wire_rc line without exactly one of -signal, -clock: '{line}'")
            found.append((index, kinds[0]))
    return found


def option_value(line, option):
    match = re.search(SET_RC_VALUE.format(option=option), line)
    if not match:
        raise ValueError(f"no -{option} in '{line}'")
    return match


def copy_set_rc(source, target, factors, wire_factor):
    lines = read_bytes(source).decode().split("\n")
    for index, layer in set_rc_lines(lines):
        factor = wire_factor if layer.startswith("-") else factors.get(layer, 1.0)
        match = option_value(lines[index], "capacitance")
        lines[index] = (lines[index][:match.start(2)] + scaled(match.group(2), factor)
                        + lines[index][match.end(2):])
    Path(target).write_text("\n".join(lines))


# Self-check

def check_cell_copy(source, target, kind):
    """Same cells less the banned ones, and every other byte unchanged."""
    label = Path(target).name
    faults = []
    original = read_bytes(source)
    copy = read_bytes(target)
    if is_gzip(source) != is_gzip(target):
        faults.append(f"{label}: compressed differently from the original")
    parse = liberty_cells if kind == "lib" else lef_macros
    original_cells = parse(original)
    copy_names = [name for name, _, _ in parse(copy)]
    banned = [(name, first, last) for name, first, last in original_cells if ban(name)]
    expected_names = [name for name, _, _ in original_cells if not ban(name)]

    left = sorted(set(copy_names) & {name for name, _, _ in banned})
    if left:
        faults.append(f"{label}: banned cells still present: {' '.join(left)}")
    lost = sorted(set(expected_names) - set(copy_names))
    if lost:
        faults.append(f"{label}: cells lost that are not banned: {' '.join(lost)}")
    if copy_names != expected_names and not left and not lost:
        faults.append(f"{label}: cells reordered or repeated")
    if copy != cut(original, [(first, last) for _, first, last in banned]):
        faults.append(f"{label}: bytes outside the removed cells differ from the original")

    # The name rule must agree with the state groups that each SLVT cell holds.
    if kind == "lib":
        for name, first, last in original_cells:
            if cell_flavour(name)[1] != "SL":
                continue
            groups = state_groups(original[first:last])
            if "ff" in groups and name in copy_names:
                faults.append(f"{label}: SLVT flip-flop {name} kept")
            if bool(groups) != (ban(name) == "SLVT flip-flop"):
                faults.append(f"{label}: {name} holds {sorted(groups) or 'no state'}, but the rule gives {ban(name)}")
    return faults, {cell_flavour(name)[1] for name, _, _ in original_cells}


def check_rules(source, target, factor_of_metal, metals):
    label = Path(target).name
    faults = []
    original = read_bytes(source).decode().split("\n")
    copy = read_bytes(target).decode().split("\n")
    if len(original) != len(copy):
        return [f"{label}: {len(copy)} lines, the original has {len(original)}"], {}
    if layer_count(original) != metals:
        faults.append(f"{label}: LayerCount {layer_count(original)}, but the technology LEF has {metals} metals")
    rows = {index: (metal, capacitance) for index, metal, capacitance in rules_rows(original)}
    ratios = {}
    for index, (before, after) in enumerate(zip(original, copy)):
        if index not in rows:
            if before != after:
                faults.append(f"{label}: line {index + 1} changed outside a DIST row")
            continue
        metal, capacitance = rows[index]
        old_words, new_words = before.split(), after.split()
        if len(new_words) != 4:
            faults.append(f"{label}: line {index + 1} has {len(new_words)} fields")
            continue
        for column, (old, new) in enumerate(zip(old_words, new_words)):
            expected = factor_of_metal(metal) if capacitance and column in CAPACITANCE_COLUMNS else 1.0
            if expected == 1.0 or float(old) == 0:
                if old != new:
                    faults.append(f"{label}: line {index + 1} column {column + 1}: {old} became {new}")
                continue
            ratio = float(new) / float(old)
            low, high = ratios.get(metal, (ratio, ratio))
            ratios[metal] = (min(low, ratio), max(high, ratio))
            if abs(ratio - expected) > RATIO_TOLERANCE * expected:
                faults.append(f"{label}: line {index + 1} (Metal {metal}) column {column + 1}: "
                               f"{old} became {new}, ratio {ratio:.9f}, not {expected}")
    return faults, ratios


def check_set_rc(source, target, wire_factor):
    label = Path(target).name
    faults = []
    original = read_bytes(source).decode().split("\n")
    copy = read_bytes(target).decode().split("\n")
    if len(original) != len(copy):
        return [f"{label}: {len(copy)} lines, the original has {len(original)}"], {}
    settings = dict(set_rc_lines(original))
    ratios = {}
    for index, (before, after) in enumerate(zip(original, copy)):
        if index not in settings:
            if before != after:
                faults.append(f"{label}: line {index + 1} changed: '{after}'")
            continue
        layer = settings[index]
        expected = wire_factor if layer.startswith("-") else UPDATE_FACTORS.get(layer, 1.0)
        old = option_value(before, "capacitance")
        new = option_value(after, "capacitance")
        if before[:old.start(2)] + before[old.end(2):] != after[:new.start(2)] + after[new.end(2):]:
            faults.append(f"{label}: {layer} line changed beyond its capacitance: '{after}'")
        ratio = float(new.group(2)) / float(old.group(2))
        ratios[layer] = ratio
        if abs(ratio - expected) > RATIO_TOLERANCE * expected:
            faults.append(f"{label}: {layer} capacitance {old.group(2)} became {new.group(2)}, "
                           f"ratio {ratio:.9f}, not {expected}")
    return faults, ratios


# Summary

def write_summary(path, platform, removals, links, layers, factors, wire_factor, rule_ratios, set_rc_ratios):
    lines = [
        "Late kit update applied to a copy of the ASAP7 kit",
        f"Written by eco/latekit.py from {platform}, and checked against it.",
        "",
        "Cells removed",
        "",
        f"{'file':58} {'cells':>6} {'removed':>8} {'fractional':>11} {'SLVT flip-flop':>15}",
    ]
    for name, (removed, total) in removals.items():
        fractional = sum(1 for cell in removed if ban(cell) == "fractional-drive logic")
        lines.append(f"{name:58} {total:6} {len(removed):8} {fractional:11} {len(removed) - fractional:15}")
    lines += ["", "The technology LEF is copied unchanged."]
    lines += [f"{name} is read through the kit's link to {target}." for name, target in links.items()]
    lines += ["", "Removed cells by flavour", ""]
    by_flavour = {}
    for removed, _ in removals.values():
        for cell in removed:
            base, flavour = cell_flavour(cell)
            by_flavour.setdefault(flavour, set()).add(base)
    for flavour in sorted(by_flavour):
        lines.append(f"{flavour} ({len(by_flavour[flavour])}): {' '.join(sorted(by_flavour[flavour]))}")
    lines += [
        "",
        "Wire capacitance",
        "",
        f"{'layer':6} {'factor':>7} {'rules ratio min':>16} {'rules ratio max':>16} {'setRC ratio':>12}",
    ]
    for number, layer in enumerate(layers, 1):
        low, high = rule_ratios.get(number, (1.0, 1.0))
        set_rc = set_rc_ratios.get(layer)
        set_rc_text = f"{set_rc:.9f}" if set_rc is not None else "-"
        lines.append(f"{layer:6} {factors.get(layer, 1.0):7.2f} {low:16.9f} {high:16.9f} {set_rc_text:>12}")
    lines += [
        "",
        f"set_wire_rc signal and clock capacitance factor {wire_factor:.2f}",
        "Resistances, widths and spacings are unchanged.",
        "",
    ]
    Path(path).write_text("\n".join(lines))


# Main

def layer_factors(text):
    layer, _, value = text.partition("=")
    if layer not in UPDATE_FACTORS or not value:
        raise argparse.ArgumentTypeError(f"expected LAYER=FACTOR with a layer of {', '.join(UPDATE_FACTORS)}")
    return layer, float(value)


def build(arguments, layers):
    """Writes the copy and returns its faults, the removed cells and the ratios found."""
    factors = dict(UPDATE_FACTORS)
    factors.update(arguments.scale)

    def factor_of_metal(number, table):
        if not 1 <= number <= len(layers):
            raise ValueError(f"Metal {number} is no routing layer of the technology LEF")
        return table.get(layers[number - 1], 1.0)

    # Fresh output
    shutil.rmtree(arguments.out, ignore_errors=True)
    (arguments.out / "lib" / "NLDM").mkdir(parents=True)
    (arguments.out / "lef").mkdir()
    copies = [(source, arguments.out / "lib" / "NLDM" / Path(source).name, "lib") for source in arguments.lib]
    copies += [(source, arguments.out / "lef" / Path(source).name, "lef") for source in arguments.lef]
    if len({target for _, target, _ in copies}) != len(copies):
        raise ValueError("two kit files of the same name")
    tech_lef = arguments.out / "lef" / Path(arguments.tech_lef).name
    rules = arguments.out / Path(arguments.rcx_rules).name
    set_rc = arguments.out / Path(arguments.set_rc).name

    # Copies
    removals = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = {pool.submit(copy_liberty if kind == "lib" else copy_lef, source, target): target
                for source, target, kind in copies}
        for job in concurrent.futures.as_completed(jobs):
            try:
                removals[jobs[job]] = job.result()
            except ValueError as error:
                raise ValueError(f"{jobs[job].name}: {error}") from error
    shutil.copyfile(arguments.tech_lef, tech_lef)
    copy_rules(arguments.rcx_rules, rules, lambda number: factor_of_metal(number, factors))
    copy_set_rc(arguments.set_rc, set_rc, factors, max(factors.values()))

    # Self-check, on the files as written
    faults = []
    flavours = {"lib": set(), "lef": set()}
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = [(kind, target, pool.submit(check_cell_copy, source, target, kind)) for source, target, kind in copies]
        for kind, target, job in jobs:
            try:
                file_faults, file_flavours = job.result()
            except ValueError as error:
                raise ValueError(f"{target.name}: {error}") from error
            faults += file_faults
            flavours[kind] |= file_flavours
    for kind, seen in flavours.items():
        if seen != {"R", "L", "SL"}:
            faults.append(f"{kind} copies hold flavours {sorted(seen)}, not R, L and SL")
    if Path(arguments.tech_lef).read_bytes() != tech_lef.read_bytes():
        faults.append(f"{tech_lef.name}: differs from the original")
    rule_faults, rule_ratios = check_rules(arguments.rcx_rules, rules,
                                           lambda number: factor_of_metal(number, UPDATE_FACTORS), len(layers))
    set_rc_faults, set_rc_ratios = check_set_rc(arguments.set_rc, set_rc, max(UPDATE_FACTORS.values()))
    faults += rule_faults + set_rc_faults
    for layer in UPDATE_FACTORS:
        number = layers.index(layer) + 1
        if number not in rule_ratios:
            faults.append(f"{rules.name}: no capacitance of {layer} (Metal {number}) was scaled")
        if layer not in set_rc_ratios:
            faults.append(f"{set_rc.name}: no set_layer_rc for {layer}")

    removed = {str(target.relative_to(arguments.out)): removals[target] for _, target, _ in copies}
    links = {str(target.relative_to(arguments.out)): os.path.realpath(source)
             for source, target, _ in copies if os.path.islink(source)}
    return faults, removed, links, rule_ratios, set_rc_ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--platform", required=True, type=Path, help="the installed kit, for the summary")
    parser.add_argument("--lib", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEF files")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--scale", type=layer_factors, action="append", default=[],
                        help="apply another factor to a layer (LAYER=FACTOR), which the self-check must reject")
    arguments = parser.parse_args()

    layers = routing_layers(arguments.tech_lef)
    if not set(UPDATE_FACTORS) <= set(layers):
        sys.exit(f"LATEKIT FAIL: routing layers {layers} of {arguments.tech_lef} lack some of {list(UPDATE_FACTORS)}")
    try:
        faults, removed, links, rule_ratios, set_rc_ratios = build(arguments, layers)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        faults = [f"{type(error).__name__}: {error}"]

    # A copy that fails must not be picked up by the flow or sign-off.
    if faults:
        by_file = {}
        for fault in faults:
            by_file.setdefault(fault.split(":")[0], []).append(fault)
        for label, file_faults in by_file.items():
            for fault in file_faults[:5]:
                print(f"LATEKIT FAIL {fault}")
            if len(file_faults) > 5:
                print(f"LATEKIT FAIL {label}: {len(file_faults) - 5} more")
        shutil.rmtree(arguments.out, ignore_errors=True)
        print(f"LATEKIT FAIL: {len(faults)} faults, {arguments.out} removed")
        sys.exit(1)

    write_summary(arguments.out / "summary.txt", arguments.platform, removed, links, layers, UPDATE_FACTORS,
                  max(UPDATE_FACTORS.values()), rule_ratios, set_rc_ratios)
    total = sum(len(cells) for cells, _ in removed.values())
    print(f"LATEKIT PASS: {len(removed)} cell files, {total} cells removed, "
          f"capacitance of {', '.join(UPDATE_FACTORS)} scaled; see {arguments.out / 'summary.txt'}")


if __name__ == "__main__":
    main()
