#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into inner wires, for eqcheck."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: strip_ports.py PORT NETLIST COPY")
    port, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header or port not in re.split(r"[\s,]+", header.group(1)):
        sys.exit(f"{source}: no port {port} in the module header")
    ports = [name for name in re.split(r"[\s,]+", header.group(1)) if name and name != port]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", r"\1wire\2 " + port + ";",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
    with open(target, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
