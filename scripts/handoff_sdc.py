#!/usr/bin/env python3
"""Write a level's SDC of one mode and corner for the hand-off, with no file sourced and no helper called."""

import argparse
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
BUDGET_LINE = re.compile(r"set budget\([a-z_]+,(min|max)\) -?[0-9.]+$")
OFFSET_LINE = re.compile(r"set clock_offset\((SS|FF|TT),ck_(half|qtr),(early|late)\) -?[0-9.]+$")
OFFSET_CHOICE = "if {[info exists ::env(SIGNOFF_CORNER)]} {"
BEFORE_TREE = "if {![info exists ::clock_tree_built] || !$::clock_tree_built} {"
REFERENCE_SET = re.compile(r"set (\w+) \[(at_mean_arrival|budget_reference) (\w+)\]$")
REFERENCE_CALL = re.compile(r"\{\*\}\[(at_mean_arrival|budget_reference) (\w+)\]")
LEFT_OVER = re.compile(r"(?<![-\w])(source|at_mean_arrival|budget_reference|mean_clock_arrival|flat_reference|clock_tree_built|::env)\b")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_references(path, level, mode, corner):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            found = re.match(r"(\S+) (\S+) (\S+) (\S+) pin (\S+)$", line)
            if not found:
                fail(f"{path}:{number}: line does not parse: '{line}'")
            if found.group(1, 2, 3) == (level, mode, corner):
                pins[found.group(4)] = found.group(5)
    return pins


# The model's session measures the same registers without the SDC's port drivers, and must
# come to the same pins.
def compare_model(path, corner, pins):
    with open(path) as handle:
        model = dict(found.groups() for found in re.finditer(
            rf"^{corner} (\S+) reference_ps \S+ registers \d+ pin (\S+)$", handle.read(), re.M))
    for clock, pin in model.items():
        if pins.get(clock) != pin:
            fail(f"the {corner} reference of {clock} is {pins.get(clock, 'missing')}, and {path} gives {pin}")
    if not model:
        fail(f"{path} has no {corner} reference")


def read_sets(path, pattern):
    """The set lines of a generated file, which alone may be written in."""
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if not pattern.match(line):
                fail(f"{path}:{number}: only set lines of its own kind can be written in: '{line}'")
            lines.append(line + "\n")
    if not lines:
        fail(f"{path} sets nothing")
    return lines


def read_budgets(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if not BUDGET_LINE.match(line):
                fail(f"{path}:{number}: only set budget(...) lines can be written in: '{line}'")
            lines.append(line + "\n")
    if not lines:
        fail(f"{path} sets no budget")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--references", required=True)
    parser.add_argument("--budgets", help="the file that the SDC sources for its budgets")
    parser.add_argument("--offsets", help="the file that the SDC sources for its clock offsets")
    parser.add_argument("--reference-proc", help="the file that the SDC sources for budget_reference")
    parser.add_argument("--model-references", help="the references that the timing model's session measured")
    args = parser.parse_args()

    pins = read_references(args.references, args.level, args.mode, args.corner)
    if args.model_references:
        compare_model(args.model_references, args.corner, pins)
    used = set()

    def words(clock):
        if clock not in pins:
            fail(f"{args.references} has no {args.level} {args.mode} {args.corner} reference for {clock}")
        used.add(clock)
        return f"-clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]"

    with open(args.sdc) as handle:
        source_lines = handle.readlines()

    # the helper, the sourced files and the reference variables
    variables = {}
    lines = []
    skipping = False
    before_tree = False
    for number, line in enumerate(source_lines, 1):
        text = line.strip()
        if before_tree:
            # Lines for the stages before the clock tree have no place in the SDC of a
            # routed layout.
            if line.rstrip("\n") == "}":
                before_tree = False
            continue
        if text == BEFORE_TREE:
            before_tree = True
            continue
        if skipping:
            # The SDC picks its clock offsets by the corner that the session names. This
            # file is of one corner, so the choice is written out.
            if line.rstrip("\n") == "}":
                skipping = False
                lines.append(f"set offset_corner {args.corner.upper()}\n")
            continue
        if text == OFFSET_CHOICE:
            skipping = True
        elif text == f"source {HELPER}":
            # The helper made every clock propagated as it measured the trees, and the SDC
            # keeps that for the routed layout that the references were measured on.
            lines.append("# The clock trees are built, so the clocks are propagated, and each -reference_pin\n")
            lines.append(f"# names the register nearest the mean arrival at corner {args.corner}.\n")
            lines.append("set_propagated_clock [all_clocks]\n")
        elif args.budgets and text == f"source {args.budgets}":
            lines.extend(read_budgets(args.budgets))
        elif args.offsets and text == f"source {args.offsets}":
            lines.extend(read_sets(args.offsets, OFFSET_LINE))
        elif args.reference_proc and text == f"source {args.reference_proc}":
            continue
        elif re.match(r"source\b", text):
            fail(f"{args.sdc}:{number}: no rule for '{text}'")
        elif REFERENCE_SET.match(text):
            name, _, clock = REFERENCE_SET.match(text).groups()
            variables[name] = words(clock)
        else:
            lines.append(line)

    if before_tree or skipping:
        fail(f"{args.sdc}: a block is not closed")

    # each use of a reference variable, and each call used in place, written out
    written = []
    for line in lines:
        if not line.startswith("#"):
            for name, value in variables.items():
                line = line.replace("{*}$" + name, value)
            line = REFERENCE_CALL.sub(lambda found: words(found.group(2)), line)
        written.append(line)

    for number, line in enumerate(written, 1):
        if line.startswith("#"):
            continue
        left = LEFT_OVER.search(line)
        if left:
            fail(f"{args.sdc}: '{left.group(1)}' is left in the written SDC: {line.strip()}")
        for name in variables:
            if re.search(r"\$" + name + r"\b", line):
                fail(f"{args.sdc}: ${name} is left in the written SDC: {line.strip()}")
    if sorted(used) != sorted(pins):
        fail(f"{args.references} gives {args.level} {args.mode} {args.corner} references for "
             f"{', '.join(sorted(set(pins) - used))}, which the SDC does not use")

    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/handoff_sdc.py (make handoff) for {args.level}, mode {args.mode}, "
                     f"corner {args.corner}; do not edit.\n")
        handle.writelines(written)


if __name__ == "__main__":
    main()
