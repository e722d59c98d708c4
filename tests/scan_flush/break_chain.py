#!/usr/bin/env python3
"""Copy of a netlist with one scan flop's SI tied low or left open, for the scan flush's self-test."""

import argparse
import re
from pathlib import Path

FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=("tie", "open"), required=True)
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    flops = {}
    for match in FLOP.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(2)))
        flops[match.group(1)] = (match, pins)
    outputs = {pins["QN"] for _, pins in flops.values() if "QN" in pins}

    # a flop in the middle of a chain: its SI comes straight from another flop
    linked = sorted(name for name, (_, pins) in flops.items() if pins.get("SI") in outputs)
    if not linked:
        raise SystemExit("break_chain: no flop whose SI another flop drives")
    name = linked[len(linked) // 2]
    match, pins = flops[name]
    replacement = "1'b0" if options.fault == "tie" else ""
    statement = re.sub(r"\.SI\(\s*[^()]*?\s*\)", f".SI({replacement})", match.group(0))
    Path(options.out).write_text(text[:match.start()] + statement + text[match.end():])
    print(f"break_chain: SI of {name} ({pins['SI']}) {'tied low' if options.fault == 'tie' else 'left open'}")


if __name__ == "__main__":
    main()
