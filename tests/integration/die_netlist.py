#!/usr/bin/env python3
"""Check that the block's abstract and timing models name the same pins, and write a die netlist
that holds the block and leads every signal pin out to a die port of the same name."""

import argparse
import os
import re
from collections import defaultdict


def lef_pins(path):
    pins = {}
    name = None
    with open(path) as lef:
        for line in lef:
            found = re.match(r"\s*PIN\s+(\S+)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*DIRECTION\s+(\w+)", line)
            if found and name:
                pins[name] = found.group(1).lower()
            found = re.match(r"\s*USE\s+(POWER|GROUND)", line)
            if found and name:
                pins.pop(name, None)
                name = None
    return pins


def liberty_pins(path):
    with open(path) as liberty:
        return set(re.findall(r'^\s*pin\("([^"]+)"\)', liberty.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("trial")
    parser.add_argument("--corners", default="ss ff")
    args = parser.parse_args()

    pins = lef_pins(os.path.join(args.handoff, "jannu_mbist.lef"))
    results = []
    for corner in args.corners.split():
        model = liberty_pins(os.path.join(args.handoff, f"jannu_mbist_{corner}.lib"))
        for name in sorted(model - set(pins)):
            results.append(f"FAIL pins: {name} in the {corner.upper()} timing model, not in the abstract")
        for name in sorted(set(pins) - model):
            results.append(f"FAIL pins: {name} in the abstract, not in the {corner.upper()} timing model")
    if not results:
        results.append(f"PASS pins: {len(pins)} signal pins alike in the abstract and the timing models")

    # die ports, buses rebuilt from the bit names
    buses = defaultdict(dict)
    scalars = {}
    for name, direction in pins.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if found:
            buses[found.group(1)][int(found.group(2))] = direction
        else:
            scalars[name] = direction
    lines = []
    names = sorted(scalars) + sorted(buses)
    for name in sorted(scalars):
        lines.append(f"  {scalars[name]} {name};")
    for name in sorted(buses):
        bits = buses[name]
        directions = set(bits.values())
        if len(directions) != 1 or sorted(bits) != list(range(max(bits) + 1)):
            results.append(f"FAIL pins: bus {name} has gaps or mixed directions in the abstract")
        lines.append(f"  {directions.pop()} [{max(bits)}:0] {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(os.path.join(args.trial, "die.v"), "w") as out:
        out.write(f"module jannu_die ({', '.join(names)});\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"  jannu_mbist u_mbist (\n    {connections});\nendmodule\n")
    with open(os.path.join(args.trial, "pins.txt"), "w") as out:
        out.write("\n".join(results) + "\n")
    print("\n".join(results[:20]))


if __name__ == "__main__":
    main()
