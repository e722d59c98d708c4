#!/usr/bin/env python3
"""Copy of a DEF without the spare group nearest the die's centre, and of its list without it, for the spare check's self-test."""

import argparse
import re
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)")


def drop_statements(section, names):
    """The section's statements ('- NAME ... ;') without those whose NAME is in names, and how many went."""
    kept = []
    dropped = 0
    statement = []
    for line in section:
        if not statement and not line.lstrip().startswith("- "):
            kept.append(line)
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            if statement[0].split()[1] in names:
                dropped += 1
            else:
                kept += statement
            statement = []
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("list_in")
    parser.add_argument("def_out")
    parser.add_argument("list_out")
    options = parser.parse_args()

    entries = [line.split() for line in Path(options.list_in).read_text().splitlines() if line and not line.startswith("#")]
    groups = {}
    for name, group, *_ in entries:
        groups.setdefault(group, set()).add(name)

    lines = Path(options.def_in).read_text().splitlines()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(lines[:200]))
    middle = ((int(die.group(1)) + int(die.group(3))) / 2, (int(die.group(2)) + int(die.group(4))) / 2)
    places = {}
    for line in lines:
        match = COMPONENT.match(line)
        if match:
            places[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    def distance(group):
        points = [places[name] for name in groups[group] if name in places]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        return abs(x - middle[0]) + abs(y - middle[1])

    group = min((g for g in groups if any(name in places for name in groups[g])), key=distance)
    cells = groups[group]
    nets = {f"spare_{group}_low", f"spare_{group}_high"}

    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
        if not match:
            out.append(line)
            index += 1
            continue
        end = next(i for i in range(index, len(lines)) if lines[i].startswith(f"END {match.group(1)}"))
        kept, dropped = drop_statements(lines[index + 1:end], cells if match.group(1) == "COMPONENTS" else nets)
        out.append(f"{match.group(1)} {int(match.group(2)) - dropped} ;")
        out += kept
        index = end
    Path(options.def_out).write_text("\n".join(out) + "\n")

    list_lines = [line for line in Path(options.list_in).read_text().splitlines()
                  if line.startswith("#") or not line or line.split()[0] not in cells]
    Path(options.list_out).write_text("\n".join(list_lines) + "\n")
    print(f"remove_spare_group: group {group} ({len(cells)} cells) taken out of {options.def_out} and {options.list_out}")


if __name__ == "__main__":
    main()
