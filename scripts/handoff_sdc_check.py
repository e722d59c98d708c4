#!/usr/bin/env python3
"""Compare the slacks that the hand-off's SDCs give with those of the project's SDCs, row by row."""

import os
import re
import sys

LIMIT_PS = 1.0
CLOCKS = {
    ("jannu_chan", "func"): ["ck_dfi", "ck_half", "ck_qtr"],
    ("jannu_chan", "shift"): ["scan_clk"],
    ("jannu_mbist", "func"): ["ck_dfi", "ck_half", "ck_qtr", "ck_cfg"],
    ("jannu_mbist", "shift"): ["scan_clk"],
}
PORTS = {
    "jannu_chan": ["phy_in", "phy_out", "mc_in", "mc_out", "column_in", "column_out", "reset", "scan_in", "scan_out"],
    "jannu_mbist": ["phy_in", "phy_out", "mc_in", "mc_out", "cfg_in", "cfg_out", "reset", "scan_in", "scan_out"],
}
REFERENCES = {
    ("jannu_chan", "func"): ["ck_dfi", "ck_qtr"],
    ("jannu_chan", "shift"): ["scan_clk"],
    ("jannu_mbist", "func"): ["ck_dfi", "ck_cfg"],
    ("jannu_mbist", "shift"): ["scan_clk"],
}
SIDES = ("project", "handoff")
ROW = re.compile(r"(design|clock|ports) (\S+) (setup|hold) (-?[0-9]+\.[0-9]+|none)$")


def expected_rows(level, mode):
    rows = [("design", "all")]
    rows += [("clock", clock) for clock in CLOCKS[(level, mode)]]
    rows += [("ports", group) for group in PORTS[level]]
    return [(kind, name, check) for kind, name in rows for check in ("setup", "hold")]


# A report's header and rows, or the reason it can't be used.
def read_report(path, level, mode, corner):
    if not os.path.isfile(path):
        return None, f"{os.path.basename(path)}: report missing (the session stopped, see its log)"
    header, rows, pins, ended = {}, {}, {}, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("refused "):
                return None, f"the hand-off SDC was refused: {line[len('refused '):]}"
            found = ROW.match(line)
            if found:
                kind, name, check, value = found.groups()
                rows[(kind, name, check)] = None if value == "none" else float(value)
            elif re.match(r"reference \S+ \S+$", line):
                _, clock, pin = line.split(" ")
                pins[clock] = pin
            elif re.match(r"(level|mode|corner|side|sdc) \S+$", line):
                key, value = line.split(" ", 1)
                header[key] = value
            elif line == "end":
                ended = True
            else:
                return None, f"{os.path.basename(path)}:{number}: line does not parse: '{line}'"
    if not ended:
        return None, f"{os.path.basename(path)}: report ends early"
    for key, value in (("level", level), ("mode", mode), ("corner", corner)):
        if header.get(key) != value:
            return None, f"{os.path.basename(path)}: {key} is {header.get(key)}, not {value}"
    rows["references"] = pins
    return rows, None


def main():
    folder, cases = sys.argv[1], sys.argv[2:]
    if not cases:
        sys.exit("handoff_sdc_check: no case named")
    failures = []
    largest = 0.0
    compared = 0
    print(f"{'':4} {'level':11} {'mode':5} {'corner':6} {'kind':5} {'name':10} {'check':5} "
          f"{'project':>10} {'handoff':>10} {'diff':>7}")
    for case in cases:
        found = re.match(r"(jannu_chan|jannu_mbist)_(func|shift)_(SS|TT|FF)$", case)
        if not found:
            sys.exit(f"handoff_sdc_check: no case {case}")
        level, mode, corner = found.groups()
        label = f"{level} {mode} {corner}"
        reports = {}
        for side in SIDES:
            rows, problem = read_report(os.path.join(folder, f"{side}_{case}.rpt"), level, mode, corner)
            if problem:
                failures.append(f"FAIL {label} {side}: {problem}")
            reports[side] = rows
        if None in reports.values():
            continue
        # The pins themselves, since the registers near the mean lie within a fraction of a
        # picosecond of each other, and a wrong one would hardly move a slack.
        pins = [reports[side].pop("references") for side in SIDES]
        for clock in sorted(set(REFERENCES[(level, mode)]) | set(pins[0]) | set(pins[1])):
            project, handoff = (side.get(clock, "missing") for side in pins)
            status = "PASS" if project == handoff != "missing" else "FAIL"
            if status == "FAIL":
                failures.append(f"FAIL {label} reference {clock}: project {project}, hand-off {handoff}")
            print(f"{status:4} {level:11} {mode:5} {corner:6} {'pin':5} {clock:10} {'same' if status == 'PASS' else 'differs'} {project}")
        expected = expected_rows(level, mode)
        extra = [row for side in SIDES for row in reports[side] if row not in expected]
        for row in expected + sorted(set(extra)):
            values = [reports[side].get(row, "missing") for side in SIDES]
            kind, name, check = row
            text = ["missing" if value == "missing" else "none" if value is None else f"{value:.3f}"
                    for value in values]
            if "missing" in values:
                status, difference = "FAIL", ""
                failures.append(f"FAIL {label} {kind} {name} {check}: row missing on the "
                                f"{SIDES[values.index('missing')]} side")
            elif values[0] is None and values[1] is None:
                status, difference = "PASS", ""
                if kind == "design":
                    status = "FAIL"
                    failures.append(f"FAIL {label} design {check}: no path is timed")
            elif None in values:
                status, difference = "FAIL", ""
                failures.append(f"FAIL {label} {kind} {name} {check}: timed on one side only "
                                f"(project {text[0]}, hand-off {text[1]})")
            else:
                gap = abs(values[0] - values[1])
                largest = max(largest, gap)
                compared += 1
                difference = f"{gap:.3f}"
                status = "PASS" if gap <= LIMIT_PS else "FAIL"
                if status == "FAIL":
                    failures.append(f"FAIL {label} {kind} {name} {check}: project {text[0]} ps, "
                                    f"hand-off {text[1]} ps, {difference} ps apart")
            print(f"{status:4} {level:11} {mode:5} {corner:6} {kind:5} {name:10} {check:5} "
                  f"{text[0]:>10} {text[1]:>10} {difference:>7}")
    print()
    print(f"largest difference {largest:.3f} ps over {compared} timed rows (limit {LIMIT_PS} ps)")
    for line in failures:
        print(line)
    if failures:
        print(f"FAIL hand-off SDCs: {len(failures)} problems")
        sys.exit(1)
    print(f"PASS hand-off SDCs: {len(cases)} cases agree with the project's SDCs")


if __name__ == "__main__":
    main()
