#!/usr/bin/env python3
"""Simulation models of the kit's cells in all three threshold flavours, from its RVT models."""

import argparse
import re
import sys

UNIT = re.compile(r"^(module|primitive)\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^end\1\b", re.M | re.S)
FLAVOURS = ["R", "L", "SL"]

# Flops, latches and clock gates with nonblocking updates. The kit's models
# update their outputs through UDPs in the active region, so a flop behind a
# clock buffer or gate takes the value that its driver has just loaded.
SEQUENTIAL = [
    (r"^DFFASRHQNx\d", ["always @(posedge CLK or negedge RESETN or negedge SETN)",
                        "  if (!RESETN) QN <= 1'b1;", "  else if (!SETN) QN <= 1'b0;", "  else QN <= !D;"]),
    (r"^DFFHQNx\d", ["always @(posedge CLK) QN <= !D;"]),
    (r"^DFFHQx\d", ["always @(posedge CLK) Q <= D;"]),
    (r"^DFFLQNx\d", ["always @(negedge CLK) QN <= !D;"]),
    (r"^DFFLQx\d", ["always @(negedge CLK) Q <= D;"]),
    (r"^SDFHx\d", ["always @(posedge CLK) QN <= !(SE ? SI : D);"]),
    (r"^SDFLx\d", ["always @(negedge CLK) QN <= !(SE ? SI : D);"]),
    (r"^DHLx\d", ["always_latch if (CLK) Q <= D;"]),
    (r"^DLLx\d", ["always_latch if (!CLK) Q <= D;"]),
    (r"^ICGx", ["logic enable;", "always_latch if (!CLK) enable <= ENA || SE;", "assign GCLK = CLK && enable;"]),
]


def read_units(paths):
    """Modules and primitives by name. A later file's module replaces an earlier one of the same name."""
    units = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        found = 0
        for match in UNIT.finditer(text):
            units[match.group(2)] = (match.group(1), match.group(0), match.group(3) or "")
            found += 1
        if found == 0:
            sys.exit(f"{path}: no module found")
    return units


def nonblocking(name, ports, text):
    for pattern, body in SEQUENTIAL:
        if not re.match(pattern, name):
            continue
        names = [port.strip() for port in ports.split(",")]
        outputs = set(re.findall(r"^\s*output\s+(\w+)", text, re.M))
        lines = [f"module {name} ({', '.join(names)});"]
        lines += [f"  {'output' if port in outputs else 'input'} logic {port};" for port in names]
        lines += [f"  {line}" for line in body]
        lines.append("endmodule")
        return "\n".join(lines)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nonblocking", action="store_true",
                        help="replace the sequential cells by models with nonblocking updates")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    units = read_units(arguments.models)
    primitives = [text for kind, text, _ in units.values() if kind == "primitive"]
    primitive_names = [name for name, (kind, _, _) in units.items() if kind == "primitive"]
    modules = {}
    for name, (kind, text, ports) in units.items():
        if kind != "module":
            continue
        if not name.endswith("_ASAP7_75t_R"):
            sys.exit(f"module {name} is not an RVT cell of the kit")
        replaced = nonblocking(name, ports, text) if arguments.nonblocking else None
        modules[name] = replaced or text

    with open(arguments.output, "w") as output:
        output.write("// Written by scripts/cell_models.py from the kit's models\n")
        output.write("`timescale 1ns/10ps\n\n")
        if any(re.search(rf"\b{name}\b", text) for name in primitive_names for text in modules.values()):
            output.write("\n\n".join(primitives) + "\n\n")
        for flavour in FLAVOURS:
            for name in sorted(modules):
                text = modules[name].replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                output.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    print(f"{arguments.output}: {len(modules)} cells in {len(FLAVOURS)} flavours")


if __name__ == "__main__":
    main()
