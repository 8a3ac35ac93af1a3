#!/usr/bin/env python3
"""Tasks that hold every clock gate of a flat netlist closed, for the reset state testbench."""

import re
import sys

CLOCK_GATE = re.compile(r"^\s*(ICG\w*)\s+(\\\S+\s|\S+)\s*\(", re.M)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clock_gate_forces.py NETLIST INSTANCE OUTPUT")
    netlist, instance, output = sys.argv[1:]
    with open(netlist) as source:
        gates = [name.strip() for _, name in CLOCK_GATE.findall(source.read())]
    if not gates:
        sys.exit(f"{netlist}: no clock gate found")
    with open(output, "w") as tasks:
        tasks.write(f"// Written by scripts/clock_gate_forces.py from {netlist}\n")
        tasks.write(f"localparam int CLOCK_GATES = {len(gates)};\n\n")
        tasks.write("task automatic close_clock_gates();\n")
        for gate in gates:
            path = f"{instance}.{gate} " if gate.startswith("\\") else f"{instance}.{gate}"
            tasks.write(f"  force {path}.ENA = 1'b0;\n  force {path}.SE = 1'b0;\n")
        tasks.write("endtask\n\ntask automatic open_clock_gates();\n")
        for gate in gates:
            path = f"{instance}.{gate} " if gate.startswith("\\") else f"{instance}.{gate}"
            tasks.write(f"  release {path}.ENA;\n  release {path}.SE;\n")
        tasks.write("endtask\n\nfunction automatic bit clock_gates_low();\n  return 1'b1")
        for gate in gates:
            path = f"{instance}.{gate} " if gate.startswith("\\") else f"{instance}.{gate}"
            tasks.write(f"\n      && {path}.GCLK === 1'b0")
        tasks.write(";\nendfunction\n")
    print(f"{output}: {len(gates)} clock gates of {instance}")


if __name__ == "__main__":
    main()
