#!/usr/bin/env python3
"""Copy of the ECO level's netlist with one hold gate's scan_mode input tied high, so that it passes its data."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--gate", required=True, help="instance name of the hold gate")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    gate = re.compile(rf"^\s*(AND2\w+)\s+{re.escape(options.gate)}\s*\((.*?)\);", re.S | re.M)
    found = list(gate.finditer(text))
    if len(found) != 1:
        raise SystemExit(f"release_hold: {len(found)} AND2 gates named {options.gate}")
    match = found[0]

    # The hold gates take the inverted scan_mode from a branch driver named eco1_scan_mode_*.
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(2)))
    held = [pin for pin, net in pins.items() if net.startswith("eco1_scan_mode_")]
    if len(held) != 1:
        raise SystemExit(f"release_hold: {options.gate} has {len(held)} pins on a scan_mode branch")
    pin = held[0]
    statement = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}(1'b1)", match.group(0))
    Path(options.out).write_text(text[:match.start()] + statement + text[match.end():])
    print(f"release_hold: {options.gate}/{pin} ({pins[pin]}) tied high")


if __name__ == "__main__":
    main()
