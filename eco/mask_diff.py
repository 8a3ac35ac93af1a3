#!/usr/bin/env python3
"""Masks that differ between two routed layouts: wires, vias and patches of the signal nets by layer, and the
special nets, components and vias defined in each."""

import argparse
import collections
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS")


def read_def(path):
    """Each section's statements, joined onto one line."""
    sections = {}
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if words and words[0] in SECTIONS and len(words) > 1 and words[1].isdigit():
                    current = words[0]
                    sections[current] = []
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                sections[current].append(" ".join(statement.split()))
                statement = ""
    for name in SECTIONS:
        if name not in sections:
            sys.exit(f"{path}: no {name} section")
    return sections


def via_layers(vias_section):
    """Layers of each via defined in the DEF, by name."""
    layers = {}
    for statement in vias_section:
        name = statement.split()[1]
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        layers[name] = found.groups() if found else tuple(sorted(set(re.findall(r"\+ RECT (\S+)", statement))))
    return layers


def layers_of_via(name, defined):
    if name in defined:
        return defined[name]
    found = re.match(r"(?i)^via(\d)(\d)", name)
    if not found:
        sys.exit(f"via {name} is neither defined in the DEF nor named for its layers")
    low, high = found.groups()
    return (f"M{low}", f"V{low}", f"M{high}")


def shapes(statement, defined):
    """Layer and a key for each wire, via and patch of a net's routing."""
    found = []
    routing = statement.split("+ ROUTED", 1)
    if len(routing) < 2:
        return found
    for part in re.split(r"\bNEW\b", routing[1]):
        part = part.split(" + ")[0].rstrip(" ;")
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        rest = words[1:]
        index = 0
        while index < len(rest):
            word = rest[index]
            if word == "(":
                close = rest.index(")", index)
                points.append(tuple(rest[index + 1:close]))
                index = close + 1
            elif word == "RECT":
                close = rest.index(")", index)
                found.append((layer, ("patch", points[-1] if points else None, tuple(rest[index + 2:close]))))
                index = close + 1
            elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                index += 2 if word != "TAPER" else 1
            else:
                for via_layer in layers_of_via(word, defined):
                    found.append((via_layer, ("via", word, points[-1] if points else None)))
                index += 1
        previous = None
        for point in points:
            if previous is not None and previous != point:
                resolved = tuple(value if value != "*" else previous[axis] for axis, value in enumerate(point))
                found.append((layer, ("wire", previous, resolved)))
                previous = resolved
            else:
                previous = point
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed-nets", help="nets that the ECO changed; any other net that differs fails")
    arguments = parser.parse_args()

    start = read_def(arguments.start)
    final = read_def(arguments.final)
    problems = []
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if sorted(start[name]) != sorted(final[name]):
            problems.append(f"{name} differ")
    defined = via_layers(start["VIAS"])
    defined.update(via_layers(final["VIAS"]))

    def by_net(section):
        return {statement.split()[1].replace("\\", ""): statement for statement in section}

    start_nets = by_net(start["NETS"])
    final_nets = by_net(final["NETS"])
    changed = None
    if arguments.changed_nets:
        with open(arguments.changed_nets) as handle:
            changed = {line.strip() for line in handle if line.strip()}
    removed = collections.Counter()
    added = collections.Counter()
    nets_differing = 0
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, "")
        after = final_nets.get(name, "")
        if before == after:
            continue
        nets_differing += 1
        if changed is not None and name not in changed:
            problems.append(f"net {name} differs but was not changed by the ECO")
        old = collections.Counter(shapes(before, defined))
        new = collections.Counter(shapes(after, defined))
        for (layer, _), count in (old - new).items():
            removed[layer] += count
        for (layer, _), count in (new - old).items():
            added[layer] += count
    layers = sorted(set(removed) | set(added), key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    print(f"Nets that differ: {nets_differing}")
    print(f"{'layer':6s} {'removed':>8s} {'added':>8s}")
    for layer in layers:
        print(f"{layer:6s} {removed[layer]:8d} {added[layer]:8d}")
    print("Masks changed: " + (", ".join(layers) if layers else "none"))
    for problem in problems:
        print(f"MASKS FAIL: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
