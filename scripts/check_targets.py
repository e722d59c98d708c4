#!/usr/bin/env python3
"""Judges the reports of the flat timing, clock and SLVT sessions against the block's targets.

Usage: check_targets.py flat REPORT...
       check_targets.py clocks FUNC_REPORT SHIFT_REPORT
       check_targets.py slvt REPORT
"""

import re
import sys

SKEW_PS = 120.0
INSERTION_PS = {"ck_dfi": 646.0, "ck_half": 765.0, "ck_qtr": 765.0}
DIVIDED_PS = 60.0
PORT_SPREAD_PS = 15.0
SLVT_SHARE = 0.32
CLOCKS = {"func": ["ck_dfi", "ck_half", "ck_qtr", "ck_cfg"], "shift": ["scan_clk"]}
COPIES = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
SRAM_NOTE = "estimate: fakeram has a typical view only"
# flat targets in ps: hold in both modes, func setup, shift setup at flop endpoints, and the
# least room a lockup latch keeps below the most it may borrow in shift
FLAT_HOLD_PS = 5.0
FLAT_SETUP_PS = 5.0
FLAT_BORROW_MARGIN_PS = 5.0

failures = 0
passes = 0


def verdict(passed, text):
    global failures, passes
    if passed:
        passes += 1
    else:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {text}")


def read_sections(path):
    """{section: [lines]}; None where the file is missing."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        verdict(False, f"{path}: report missing ({error.strerror})")
        return None
    sections = {}
    current = None
    for line in text.splitlines():
        if line.startswith("## "):
            current = line[3:].strip()
            sections[current] = []
        elif current is not None:
            sections[current].append(line)
        elif line.strip():
            verdict(False, f"{path}: line does not parse: '{line}'")
    return sections


def need(sections, path, names):
    missing = [name for name in names if name not in sections]
    for name in missing:
        verdict(False, f"{path}: section '{name}' absent")
    return not missing


def number(text):
    return None if text == "none" else float(text)


def fields(line, path, pattern):
    """The line's words as {key: value} after its first word; FAIL unless it matches."""
    match = re.fullmatch(pattern, line)
    if not match:
        verdict(False, f"{path}: line does not parse: '{line}'")
        return None
    return match.groupdict()


def judge_flat(paths):
    float_re = r"-?\d+(?:\.\d+)?"
    summary_keys = {
        "mode": r"\w+", "corner": r"\w+",
        "setup_wns_ps": float_re, "setup_tns_ps": float_re, "hold_wns_ps": float_re, "hold_tns_ps": float_re,
        "setup_flop_wns_ps": float_re + "|none", "setup_flop_endpoint": r"\S+", "latch_pins": r"\d+",
        "latch_checks": r"\d+", "latch_borrow_ps": float_re + "|none", "latch_max_borrow_ps": float_re + "|none",
        "latch_borrow_margin_ps": float_re + "|none", "latch_margin_endpoint": r"\S+",
        "srams": r"\d+", "sram_setup_wns_ps": float_re + "|none", "sram_hold_wns_ps": float_re + "|none",
        "unconstrained_endpoints": r"\d+", "unclocked_register_pins": r"\d+", "generated_clocks_unlinked": r"\d+",
        "unannotated_drivers": r"\d+", "unannotated_loaded_drivers": r"\d+",
        "spare_flops": r"\d+", "unclocked_spare_pins": r"\d+", "unconstrained_spare_endpoints": r"\d+",
        "load_seconds": r"\d+", "timing_seconds": r"\d+",
    }
    for path in paths:
        sections = read_sections(path)
        if sections is None:
            continue
        complete = need(sections, path, ["summary", "spare exemptions", "port references", "output groups", "latch endpoints",
                                         "unconstrained endpoints", "unannotated drivers", "setup paths", "hold paths"])
        summary = {}
        for line in sections.get("summary", []):
            words = line.split()
            if len(words) != 2 or words[0] not in summary_keys or not re.fullmatch(summary_keys[words[0]], words[1]):
                verdict(False, f"{path}: line does not parse: '{line}'")
                continue
            summary[words[0]] = words[1]
        missing = [key for key in summary_keys if key not in summary]
        for key in missing:
            verdict(False, f"{path}: '{key}' absent from the summary")
        if missing or not complete:
            continue
        name = f"{summary['mode']} {summary['corner']}"
        if summary["mode"] not in CLOCKS:
            verdict(False, f"{path}: mode {summary['mode']} is neither func nor shift")
            continue

        # Paths start with their slack; the worst one tells whether an SRAM path sets the figure.
        worst = {}
        for side in ("setup", "hold"):
            listed = [line for line in sections[f"{side} paths"] if re.match(r"^\s+-?\d+\.\d+ \S+ -> \S+$", line)]
            if not listed:
                verdict(False, f"{path}: no {side} path listed")
            worst[side] = listed[0].split() if listed else None
        # The lockup latches borrow in shift, so setup there reads 0 and is judged at the flop
        # endpoints and by the latches' borrowing below.
        for side in ("setup", "hold"):
            wns = float(summary[f"{side}_wns_ps"]) + 0.0
            tns = float(summary[f"{side}_tns_ps"]) + 0.0
            sram = number(summary[f"sram_{side}_wns_ps"])
            note = f" ({SRAM_NOTE})" if sram is not None and sram <= wns else ""
            bar = FLAT_HOLD_PS if side == "hold" else FLAT_SETUP_PS if summary["mode"] == "func" else 0.0
            verdict(wns >= bar, f"{side} {name}: worst slack {wns:.1f} ps (at least {bar:.0f}){note}")
            verdict(tns >= 0, f"{side} {name}: total negative slack {tns:.1f} ps (at least 0)")
            if sram is not None:
                verdict(sram >= 0, f"{side} {name}: worst SRAM path {sram:.1f} ps (at least 0, {SRAM_NOTE})")
        verdict(summary["unclocked_register_pins"] == "0",
                f"clocks {name}: {summary['unclocked_register_pins']} register clock pins without a clock (at most 0)")
        # Spare flops are exempt by the levels' spare lists, and each exemption is printed with
        # its count and reason. A spare flop has one clock pin and three tied data pins.
        exemptions = [line for line in sections["spare exemptions"] if line.strip()]
        for line in exemptions:
            if fields(line, path, r"exempt (?P<key>unclocked_register_pins|unconstrained_endpoints) (?P<count>\d+): .+"):
                print(f"NOTE exemption {name}: {line[len('exempt '):]}")
        if len(exemptions) != 2:
            verdict(False, f"{path}: {len(exemptions)} spare exemption lines (2)")
        spares = int(summary["spare_flops"])
        verdict(int(summary["unclocked_spare_pins"]) <= spares and int(summary["unconstrained_spare_endpoints"]) <= 3 * spares,
                f"spares {name}: {summary['unclocked_spare_pins']} clock pins and {summary['unconstrained_spare_endpoints']} "
                f"endpoints exempt, of {spares} listed spare flops (at most one clock pin and three data pins each)")
        verdict(summary["generated_clocks_unlinked"] == "0",
                f"clocks {name}: {summary['generated_clocks_unlinked']} generated clocks without their master (at most 0)")
        verdict(summary["unannotated_loaded_drivers"] == "0",
                f"parasitics {name}: {summary['unannotated_loaded_drivers']} loaded drivers without parasitics (at most 0), "
                f"{summary['unannotated_drivers']} unannotated in all")
        verdict(int(summary["srams"]) == 13, f"srams {name}: {summary['srams']} found (13)")
        print(f"NOTE unconstrained endpoints {name}: {summary['unconstrained_endpoints']}, listed in {path}")
        for line in sections["port references"]:
            if not line.strip():
                continue
            found = fields(line, path, r"reference (?P<clock>\S+) pin (?P<pin>\S+) latency_ps (?P<latency>\S+) "
                                       r"block_mean_ps (?P<block>\S+) top_registers (?P<count>\d+) top_mean_ps (?P<top>\S+)")
            if found:
                own = not found["pin"].startswith("u_chan") and found["latency"] != "none"
                latency = f"{float(found['latency']):.1f} ps" if found["latency"] != "none" else "no latency"
                verdict(own, f"port reference {name} {found['clock']}: {found['pin']} at {latency} (must be one of the "
                             f"top's own {found['count']} registers, whose mean is {float(found['top']):.1f} ps; the whole "
                             f"block's is {float(found['block']):.1f} ps)")
        judge_latches(path, name, summary, sections["latch endpoints"])
        # A port that the case holds at a constant has no path, so its group may show none.
        groups = 0
        for line in sections["output groups"]:
            if not line.strip():
                continue
            found = fields(line, path, rf"group (?P<group>\S+) ports (?P<ports>\d+) constant_0 (?P<zero>\d+) "
                                       rf"constant_1 (?P<one>\d+) setup_ps (?P<setup>{float_re}|none) "
                                       rf"hold_ps (?P<hold>{float_re}|none)")
            if not found:
                continue
            groups += 1
            print(f"NOTE outputs {name} {found['group']}: {found['ports']} ports, {found['zero']} held at 0 and "
                  f"{found['one']} at 1 by the case, worst setup {found['setup']}, worst hold {found['hold']} (ps)")
            for side in ("setup", "hold"):
                if found[side] != "none":
                    verdict(float(found[side]) >= 0,
                            f"{side} {name} outputs {found['group']}: worst slack {float(found[side]):.1f} ps (at least 0)")
        if not groups:
            verdict(False, f"{path}: no output group listed")
        print(f"NOTE run time {name}: {summary['load_seconds']} s to load, {summary['timing_seconds']} s to time")


def judge_latches(path, name, summary, lines):
    """Shift setup at the flop endpoints and the lockup latches' borrowing; a note in func."""
    float_re = r"-?\d+(?:\.\d+)?"
    found_lines = []
    for line in lines:
        if not line.strip():
            continue
        found = fields(line, path, rf"latch (?P<pin>\S+) check (?P<check>\S+) slack_ps (?P<slack>{float_re}|none) "
                                   rf"borrow_ps (?P<borrow>{float_re}|none) max_borrow_ps (?P<most>{float_re}|none)")
        if found:
            found_lines.append(found)
    checked = [found for found in found_lines if found["check"] == "latch_setup"]
    pins, checks = int(summary["latch_pins"]), int(summary["latch_checks"])
    flop = number(summary["setup_flop_wns_ps"])
    margin = number(summary["latch_borrow_margin_ps"])
    consistent = len(found_lines) == pins and len(checked) == checks and all(
        found["borrow"] != "none" and found["most"] != "none" for found in checked)
    if consistent and checked:
        least = min(float(found["most"]) - float(found["borrow"]) for found in checked)
        consistent = margin is not None and abs(least - margin) < 0.0015
    if not consistent:
        verdict(False, f"{path}: the latch endpoints ({len(found_lines)} listed, {len(checked)} latch checks) do not "
                       f"match the summary ({pins} latch pins, {checks} latch checks, margin {summary['latch_borrow_margin_ps']})")
        return

    def ps(key):
        value = number(summary[key])
        return "none" if value is None else f"{value:.1f} ps"

    figures = (f"{checks} of {pins} latch ends are latch checks, and the least room is at "
               f"{summary['latch_margin_endpoint']}, which borrows {ps('latch_borrow_ps')} of at most "
               f"{ps('latch_max_borrow_ps')}, {ps('latch_borrow_margin_ps')} inside")
    if summary["mode"] != "shift":
        print(f"NOTE setup {name}: flop endpoints {ps('setup_flop_wns_ps')} at {summary['setup_flop_endpoint']}; {figures}")
        return
    verdict(flop is not None and flop >= FLAT_SETUP_PS,
            f"setup {name} flop endpoints: worst slack {ps('setup_flop_wns_ps')} at {summary['setup_flop_endpoint']} "
            f"(at least {FLAT_SETUP_PS:.0f})")
    verdict(pins > 0 and checks == pins and margin is not None and margin >= FLAT_BORROW_MARGIN_PS,
            f"latch borrow {name}: {figures} (every lockup latch a latch check, at least "
            f"{FLAT_BORROW_MARGIN_PS:.0f} ps inside)")


def judge_clocks(func_path, shift_path):
    clock_re = (r"clock (?P<clock>\S+) sinks (?P<sinks>\d+) sram_sinks (?P<srams>\d+) mean_ps (?P<mean>\S+) "
                r"min_ps (?P<min>\S+) max_ps (?P<max>\S+) skew_ps (?P<skew>\S+) insertion_ps (?P<insertion>\S+) "
                r"min_pin (?P<min_kind>sram|cell) max_pin (?P<max_kind>sram|cell)")
    copy_re = (r"copy (?P<copy>\S+) ck_dfi_sinks (?P<dfi>\d+) ck_dfi_mean_ps (?P<mean>\S+) divided_sinks (?P<divided>\d+) "
               r"worst_ps (?P<worst>\S+) worst_pin (?P<pin>\S+)")
    edge_re = (r"edge (?P<edge>\S+) registers (?P<registers>\d+) untraced_pins (?P<untraced>\d+) "
               r"unclocked_registers (?P<unclocked>\d+) mean_ps (?P<mean>\S+) worst_ps (?P<worst>\S+) worst_pin (?P<pin>\S+)")
    for mode, path in (("func", func_path), ("shift", shift_path)):
        sections = read_sections(path)
        if sections is None:
            continue
        need(sections, path, ["clocks", "copies", "port registers", "session"])
        clocks = {}
        for line in sections.get("clocks", []):
            found = fields(line, path, clock_re)
            if found:
                clocks[found["clock"]] = found
        for clock in CLOCKS[mode]:
            if clock not in clocks:
                verdict(False, f"{path}: clock {clock} absent or without sinks")
                continue
            found = clocks[clock]
            skew = float(found["skew"])
            note = f" ({SRAM_NOTE})" if "sram" in (found["min_kind"], found["max_kind"]) else ""
            verdict(skew <= SKEW_PS, f"skew {mode} SS {clock}: {skew:.1f} ps over {found['sinks']} sinks, "
                                     f"{found['srams']} of them SRAMs (at most {SKEW_PS:.0f}){note}")
            if clock in INSERTION_PS:
                insertion = float(found["insertion"])
                note = f" ({SRAM_NOTE})" if found["max_kind"] == "sram" else ""
                verdict(insertion <= INSERTION_PS[clock],
                        f"insertion {mode} SS {clock}: {insertion:.1f} ps (at most {INSERTION_PS[clock]:.0f}){note}")
        if mode != "func":
            continue
        copies = {}
        for line in sections.get("copies", []):
            found = fields(line, path, copy_re)
            if found:
                copies[found["copy"]] = found
        for copy in COPIES:
            if copy not in copies:
                verdict(False, f"{path}: copy {copy} absent")
                continue
            found = copies[copy]
            worst = float(found["worst"])
            counted = int(found["dfi"]) > 0 and int(found["divided"]) > 0
            verdict(counted and worst <= DIVIDED_PS,
                    f"divided clocks {copy}: worst ck_half or ck_qtr sink {worst:.1f} ps from the mean ck_dfi latency "
                    f"{float(found['mean']):.1f} ps over {found['divided']} sinks (at most {DIVIDED_PS:.0f}), {found['pin']}")
        edges = {}
        for line in sections.get("port registers", []):
            found = fields(line, path, edge_re)
            if found:
                edges[found["edge"]] = found
        for edge in ("north", "south"):
            if edge not in edges:
                verdict(False, f"{path}: edge {edge} absent")
                continue
            found = edges[edge]
            worst = float(found["worst"])
            traced = int(found["registers"]) > 0 and found["untraced"] == "0" and found["unclocked"] == "0"
            verdict(traced, f"port registers {edge}: {found['registers']} found, {found['untraced']} DFI pins without one, "
                            f"{found['unclocked']} not on ck_dfi")
            verdict(worst <= PORT_SPREAD_PS,
                    f"port registers {edge}: {worst:.1f} ps from their mean {float(found['mean']):.1f} ps "
                    f"(at most {PORT_SPREAD_PS:.0f}), {found['pin']}")


def judge_slvt(path):
    sections = read_sections(path)
    if sections is None or not need(sections, path, ["levels"]):
        return
    levels = {}
    for line in sections["levels"]:
        found = fields(line, path, r"level (?P<level>\S+) cells (?P<cells>\d+) slvt (?P<slvt>\d+) physical_only (?P<physical>\d+)")
        if found:
            levels[found["level"]] = (int(found["cells"]), int(found["slvt"]))
    for level in COPIES + ["top"]:
        if level not in levels or levels[level][0] == 0:
            verdict(False, f"{path}: level {level} absent or without cells")
            return
    chan = levels["u_chan0"]
    if any(levels[copy] != chan for copy in COPIES):
        verdict(False, f"{path}: the four copies differ in their counts")
    whole = (sum(levels[copy][0] for copy in COPIES) + levels["top"][0],
             sum(levels[copy][1] for copy in COPIES) + levels["top"][1])
    for name, (cells, slvt) in (("jannu_chan", chan), ("jannu_mbist top", levels["top"]), ("whole block", whole)):
        share = slvt / cells
        verdict(share <= SLVT_SHARE, f"SLVT share {name}: {slvt} of {cells} cells, {100 * share:.1f}% "
                                     f"(at most {100 * SLVT_SHARE:.0f}%)")


def main(argv):
    if len(argv) >= 2 and argv[0] == "flat":
        judge_flat(argv[1:])
    elif len(argv) == 3 and argv[0] == "clocks":
        judge_clocks(argv[1], argv[2])
    elif len(argv) == 2 and argv[0] == "slvt":
        judge_slvt(argv[1])
    else:
        print(__doc__)
        return 2
    print(f"checks: {passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
