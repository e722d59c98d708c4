#!/usr/bin/env python3
"""Judge the die trial: pins, supplies and routes, and each interface group's slack at the
block's pins against the budgets, at each corner."""

import os
import re
import sys

GROUPS = [
    ("phy_in", r"ch(\d)_phy_dfi_(rddata|rddata_valid)\[\d+\]"),
    ("phy_out", r"ch(\d)_phy_dfi_(row|col|wrdata|wrdata_en|rddata_en)\[\d+\]"),
    ("mc_in", r"ch(\d)_mc_dfi_(row|col|wrdata|wrdata_en|rddata_en)\[\d+\]"),
    ("mc_out", r"ch(\d)_mc_dfi_(rddata|rddata_valid)\[\d+\]"),
    ("cfg_in", r"()(cfg_in_data\[\d+\]|cfg_in_valid|cfg_out_ready)"),
    ("cfg_out", r"()(cfg_out_data\[\d+\]|cfg_out_valid|cfg_in_ready)"),
]
EXPECTED_GROUPS = 4 * 4 + 2


def group_of(port):
    for name, pattern in GROUPS:
        found = re.fullmatch(pattern, port)
        if found:
            return (f"ch{found.group(1)}" if found.group(1) else "cfg") + " " + name
    return None


def main():
    trial, corners = sys.argv[1], sys.argv[2:]
    lines = []
    pins_path = os.path.join(trial, "pins.txt")
    if os.path.isfile(pins_path):
        with open(pins_path) as handle:
            lines += [line.rstrip() for line in handle if line.strip()]
    else:
        lines.append(f"FAIL pins: {pins_path} missing")

    rows = []
    for corner in corners:
        path = os.path.join(trial, f"die_{corner}.txt")
        if not os.path.isfile(path):
            lines.append(f"FAIL {corner}: {path} missing, so the die session stopped")
            continue
        groups = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[0] == "supply_pins":
                    counts = dict(zip(words[1::2], words[2::2]))
                    good = int(counts["VDD"]) > 0 and int(counts["VSS"]) > 0 and counts["shorts"] == "0"
                    lines.append(f"{'PASS' if good else 'FAIL'} supplies {corner}: M8 and M9 pins continued, "
                                 f"VDD {counts['VDD']}, VSS {counts['VSS']}, crossings of the other net {counts['shorts']}")
                elif words[0] == "die_pins":
                    good = words[1] == "5517" and int(words[3]) > 0 and words[5] == "0"
                    lines.append(f"{'PASS' if good else 'FAIL'} routes {corner}: {words[1]} die pins, "
                                 f"{words[3]} signal nets, {words[5]} without a global route {' '.join(words[6:])}".rstrip())
                elif words[0] == "references":
                    lines.append(f"note {corner}: " + " ".join(words[1:]))
                elif len(words) == 6 and words[1] in ("input", "output"):
                    key = group_of(words[0])
                    if key is None:
                        lines.append(f"FAIL {corner}: {words[0]} belongs to no port group")
                        continue
                    setup, hold, wire_max, wire_min = map(float, words[2:])
                    if max(abs(setup), abs(hold)) > 1e5:
                        lines.append(f"FAIL {corner}: {words[0]} is not timed")
                        continue
                    groups.setdefault(key, []).append((setup + wire_max, hold - wire_min, setup, hold, wire_max))
        if len(groups) != EXPECTED_GROUPS:
            lines.append(f"FAIL {corner}: {len(groups)} port groups timed, {EXPECTED_GROUPS} expected")
        for key in sorted(groups):
            values = groups[key]
            setup, hold = min(v[0] for v in values), min(v[1] for v in values)
            verdict = "PASS" if setup >= 0 and hold >= 0 else "FAIL"
            rows.append((verdict, key, corner, len(values), setup, hold,
                         min(v[2] for v in values), min(v[3] for v in values), max(v[4] for v in values)))

    print("die trial: slack against the budgets at the block's pins, and at the die's pins (ps)")
    for line in lines:
        print(line)
    print(f"{'':4} {'group':12} {'corner':6} {'ports':>5} {'setup':>8} {'hold':>8} {'die setup':>10} {'die hold':>9} {'die wire':>9}")
    for verdict, key, corner, count, setup, hold, die_setup, die_hold, wire in rows:
        print(f"{verdict:4} {key:12} {corner:6} {count:5d} {setup:8.1f} {hold:8.1f} {die_setup:10.1f} {die_hold:9.1f} {wire:9.1f}")
    failed = [line for line in lines if line.startswith("FAIL")] + [row for row in rows if row[0] == "FAIL"]
    if failed or not rows:
        print(f"FAIL die trial: {len(failed)} faults")
        sys.exit(1)
    print(f"PASS die trial: {len(rows)} interface groups within their budgets at the block's pins")


if __name__ == "__main__":
    main()
