#!/usr/bin/env python3
"""Wiring of the changed nets, routed in the scratch copy, spliced into the patched layout."""

import argparse
import re
import sys


def net_entries(path):
    """The NETS section of a DEF as a list of statements, with the lines before and after it."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no NETS section")
    statements = re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M)
    return text[:match.start(1)], statements, text[match.end(1):]


def name_of(statement):
    return statement.split()[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    head, patched, tail = net_entries(arguments.patched)
    _, routed, _ = net_entries(arguments.routed)
    wiring = {}
    for statement in routed:
        name = name_of(statement).replace("\\", "")
        if name not in changed:
            sys.exit(f"{arguments.routed}: net {name} was not changed, and must not be in the scratch copy")
        if "+ ROUTED" in statement:
            wiring[name] = statement
    spliced = []
    replaced = 0
    for statement in patched:
        name = name_of(statement).replace("\\", "")
        if name in changed and name in wiring:
            spliced.append(wiring[name])
            replaced += 1
        elif name in changed and "+ ROUTED" in statement:
            sys.exit(f"{arguments.routed}: changed net {name} lost the wiring that it kept")
        else:
            spliced.append(statement)
    pins = {name_of(statement).replace("\\", ""): len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+")[0]))
            for statement in patched}
    missing = sorted(name for name in changed if name not in wiring and pins.get(name, 0) >= 2)
    if missing:
        sys.exit(f"{len(missing)} changed nets with two pins or more have no wiring, such as {missing[0]}")
    unrouted = sorted(name for name in changed if name not in wiring)
    with open(arguments.out, "w") as handle:
        handle.write(head + "\n".join(spliced) + "\n" + tail)
    print(f"Spliced the wiring of {replaced} changed nets; {len(unrouted)} changed nets have none "
          f"(one pin or none){': ' + ', '.join(unrouted[:8]) if unrouted else ''}")


if __name__ == "__main__":
    main()
