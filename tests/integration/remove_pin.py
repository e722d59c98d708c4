#!/usr/bin/env python3
"""Copy an abstract without one of its pins."""

import sys

source, pin, copy = sys.argv[1:4]
kept = []
skipping = False
removed = False
with open(source) as lef:
    for line in lef:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            skipping = removed = True
        if not skipping:
            kept.append(line)
        elif words[:2] == ["END", pin]:
            skipping = False
if not removed:
    sys.exit(f"remove_pin: no pin {pin} in {source}")
with open(copy, "w") as out:
    out.writelines(kept)
