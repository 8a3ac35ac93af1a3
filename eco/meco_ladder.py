#!/usr/bin/env python3
"""Register ladder of a metal-only netlist, for its proof against the patched RTL."""

import argparse
import re
import sys

# Registers of interface version 2 that the patch's flops hold
PATCH_REGISTERS = {
    "late_clipped": "u_combiner/late_clipped",
    "id_word": "u_regs/id_word",
    "clip_word": "u_regs/clip_word",
    "clear_word": "u_regs/clear_word",
    "clip_clear": "u_regs/clip_clear",
    "clip_full": "u_regs/clip_full",
    **{f"count{bit}": f"u_regs/clip_count[{bit}]" for bit in range(8)},
}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CELL_SUFFIX = re.compile(r"^(.*?)\$_[A-Z_]+_$")


def read_instances(path):
    """Instances of a flat netlist with the pins that they connect."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for cell, name, pins in INSTANCE.findall(text):
        if cell == "module":
            continue
        instances[name.lstrip("\\")] = (cell, set(re.findall(r"\.(\w+)\s*\(", pins)))
    return instances


def read_spare_flops(path):
    """Spare instance of each patch flop, from the binding that the ECO wrote."""
    flops = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            spare, cell, kind = line.rstrip("\n").split("\t")[:3]
            if kind == "flop":
                flops[cell] = spare
    return flops


def dotted(name):
    return name.replace("/", ".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ladder", required=True, help="ladder of the patched RTL's synthesis")
    parser.add_argument("--netlist", required=True, help="routed metal-only netlist")
    parser.add_argument("--spares", required=True, help="spares that the ECO bound to the patch")
    parser.add_argument("--prefix", default="", help="instance of the block in the top, as u_dpd.")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The base's synthesis gave some registers another cell suffix than the
    # patched RTL's ($_DFFE_PP_ for $_DFF_P_ on the response), so a register is
    # also found by its name without the suffix.
    instances = read_instances(arguments.netlist)
    by_base = {}
    for name in instances:
        match = CELL_SUFFIX.match(name)
        if match:
            by_base.setdefault(match.group(1), []).append(name)

    # Spare flops by the register that each one holds
    # Every patch flop drives its net from QN, as the registers that synthesis
    # kept do, so a spare's row keeps the pin and polarity of the synthesis row.
    flops = read_spare_flops(arguments.spares)
    unknown = sorted(set(flops) - set(PATCH_REGISTERS))
    missing = sorted(set(PATCH_REGISTERS) - set(flops))
    if unknown or missing:
        sys.exit(f"patch flops without a register: {unknown}; registers without a bound flop: {missing}")
    prefix = arguments.prefix.replace(".", "/")
    on_spare = {}
    for cell, spare in flops.items():
        if spare not in instances or "QN" not in instances[spare][1]:
            sys.exit(f"{spare}, bound to {cell}, is no flop with QN in {arguments.netlist}")
        on_spare[prefix + PATCH_REGISTERS[cell]] = spare

    # Rows of the synthesis ladder, each put on the netlist's register
    rows = []
    taken = {}
    counts = {"by name": 0, "by name without the cell suffix": 0, "on spare flops": 0}
    with open(arguments.ladder) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) != 6 or fields[1] != "kept":
                rows.append(line)
                continue
            source, fate, instance, pin, polarity, detail = fields
            if pin != "QN" or polarity != "inverted":
                sys.exit(f"{arguments.ladder}:{number}: {source} is read from {pin}, {polarity}")
            if source in on_spare:
                if dotted(instance) in instances:
                    sys.exit(f"{source} is both {instance} and {on_spare[source]}")
                target = written = on_spare.pop(source)
                counts["on spare flops"] += 1
            elif dotted(instance) in instances:
                target, written = dotted(instance), instance
                counts["by name"] += 1
            elif len(by_base.get(dotted(source), [])) == 1 and CELL_SUFFIX.match(instance):
                target = by_base[dotted(source)][0]
                written = CELL_SUFFIX.match(instance).group(1) + target[len(dotted(source)):]
                counts["by name without the cell suffix"] += 1
            else:
                sys.exit(f"{source}: no register of {arguments.netlist} holds it")
            if "QN" not in instances[target][1]:
                sys.exit(f"{target}, for {source}, has no QN")
            if target in taken:
                sys.exit(f"{target} holds both {taken[target]} and {source}")
            taken[target] = source
            rows.append("\t".join([source, fate, written, pin, polarity, detail]) + "\n")
    if on_spare:
        sys.exit(f"registers that the synthesis ladder lacks: {sorted(on_spare)}")

    rows.insert(1, f"# registers of {arguments.netlist}, spare flops from {arguments.spares}\n")
    with open(arguments.out, "w") as handle:
        handle.writelines(rows)
    print("Registers: " + ", ".join(f"{count} {how}" for how, count in counts.items()))


if __name__ == "__main__":
    main()
