#!/usr/bin/env python3
"""Write a copy of a timing model whose setup and hold at some pins are made larger, for the
check of the model against flat timing to catch. Source and copy may be the same file."""

import argparse
import fnmatch
import re


def shifted(line, offset):
    def move(found):
        return ",".join(f"{float(value) + offset:.2f}" for value in found.group(1).split(","))
    return re.sub(r'"([-0-9.,e]+)"', lambda found: f'"{move(found)}"', line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pins", default="ch1_phy_dfi_rddata[[]*[]]")
    parser.add_argument("--offset", type=float, default=10.0)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    pin = ""
    check = False
    in_table = False
    changed = 0
    for index, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            check = found.group(1) in ("setup_rising", "hold_rising")
        if re.match(r"\s*(rise|fall)_constraint\(", line):
            in_table = check and fnmatch.fnmatchcase(pin, args.pins)
            continue
        if in_table:
            if line.strip() == "}":
                in_table = False
                changed += 1
            else:
                lines[index] = shifted(line, args.offset)
    if not changed:
        raise SystemExit(f"damage_liberty: no setup or hold table of {args.pins} in {args.source}")
    with open(args.copy, "w") as handle:
        handle.writelines(lines)
    print(f"{args.copy}: {changed} tables of {args.pins} moved by {args.offset} ps")


if __name__ == "__main__":
    main()
