#!/usr/bin/env python3
"""Derive the partition's DFI port budgets and its clock ports' source latency from the routed top.

usage: partition_budgets.py CHECKS_DIR COMMIT BUDGETS.tcl LATENCY.tcl

Reads top_ports_SS.txt, top_ports_FF.txt, chan_reference_SS.txt and chan_reference_FF.txt
from CHECKS_DIR and writes the budgets as Tcl variables for the partition's func SDC. Reads
clock_pins_MODE_CORNER.txt for both modes and corners and writes the source latency of the
partition's clock ports for both SDCs.
"""

import math
import sys

# the top's budgets at its die edge, in ps from the DFI reference (doc/interface.rst)
TOP_BUDGETS = {
    "phy_in": (70.0, 441.0),
    "phy_out": (-30.0, 441.0),
    "mc_in": (0.0, 271.0),
    "mc_out": (0.0, 271.0),
}

# Hold inside a partition read 4 to 6 ps worse in flat timing than in the partition alone,
# so the least budgets keep 6 ps in hand.
FLAT_HOLD_MARGIN = 6.0


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                rows.append(words)
    return rows


def interface(port, kind):
    side = "phy" if port.startswith("phy_dfi_") else "mc" if port.startswith("mc_dfi_") else None
    if side is None:
        raise SystemExit(f"partition_budgets: pin {port} is on no DFI interface")
    return f"{side}_{'in' if kind == 'input' else 'out'}"


def corner_data(checks, corner):
    top = read_table(f"{checks}/top_ports_{corner}.txt")
    chan = read_table(f"{checks}/chan_reference_{corner}.txt")
    data = {"clock_pin": {}, "ports": {"max": {}, "min": {}}, "resets": {"max": {}, "min": {}}, "held": 0}
    for words in top:
        if words[0] == "corner":
            if words[1] != corner:
                raise SystemExit(f"partition_budgets: top_ports_{corner}.txt is for corner {words[1]}")
        elif words[0] == "reference_ps":
            data["reference"] = (float(words[1]), float(words[2]))
        elif words[0] == "clock_pin":
            data["clock_pin"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] in ("input", "output"):
            name = interface(words[3], words[0])
            data["ports"][words[1]].setdefault(name, []).append((words[2], words[3], float(words[4]), float(words[5])))
            data["held"] += int(words[6])
        elif words[0] == "arrival":
            data["resets"][words[1]][words[2]] = (float(words[4]), float(words[5]))
        else:
            raise SystemExit(f"partition_budgets: unread line in top_ports_{corner}.txt: {' '.join(words)}")
    for words in chan:
        if words[0] == "reference_ps":
            data["chan_reference"] = (float(words[1]), float(words[2]))
        elif words[0] == "mean_ps":
            data["chan_mean"] = float(words[1])
        elif words[0] != "corner":
            raise SystemExit(f"partition_budgets: unread line in chan_reference_{corner}.txt: {' '.join(words)}")
    sides = ("max", "min") if corner == "SS" else ("min",)
    if "reference" not in data or "chan_reference" not in data or len(data["clock_pin"]) != 4:
        raise SystemExit(f"partition_budgets: the {corner} tables are incomplete")
    for side in sides:
        if len(data["resets"][side]) != 4:
            raise SystemExit(f"partition_budgets: rst_n {side} is missing from some copy at {corner}")
        for name in TOP_BUDGETS:
            if name not in data["ports"][side] or len({copy for copy, _, _, _ in data["ports"][side][name]}) != 4:
                raise SystemExit(f"partition_budgets: {name} {side} is missing from some copy at {corner}")
    return data


CLOCK_PINS = ("ck_dfi", "ck_half", "ck_qtr")
PIN_CLOCKS = {"func": {"ck_dfi": "ck_dfi", "ck_half": "ck_half", "ck_qtr": "ck_qtr"},
              "shift": {"ck_dfi": "scan_clk", "ck_half": "scan_clk", "ck_qtr": "scan_clk"}}


def clock_pins(checks, mode, corner):
    """{copy: {pin: (early, late)}} of the top's clocks at the partitions' clock pins."""
    name = f"clock_pins_{mode}_{corner}.txt"
    arrivals = {}
    for words in read_table(f"{checks}/{name}"):
        if words[0] in ("mode", "corner") and len(words) == 2:
            if words[1] != {"mode": mode, "corner": corner}[words[0]]:
                raise SystemExit(f"partition_budgets: {name} is for {words[0]} {words[1]}")
        elif words[0] == "clock_pin" and len(words) == 6:
            copy, pin, clock = words[1:4]
            if PIN_CLOCKS[mode].get(pin) != clock:
                raise SystemExit(f"partition_budgets: {name} gives {clock} at {copy}/{pin}")
            arrivals.setdefault(copy, {})[pin] = (float(words[4]), float(words[5]))
        else:
            raise SystemExit(f"partition_budgets: unread line in {name}: {' '.join(words)}")
    if len(arrivals) != 4 or any(set(pins) != set(CLOCK_PINS) for pins in arrivals.values()):
        raise SystemExit(f"partition_budgets: {name} lacks a clock pin of some copy")
    return arrivals


# Setup sees each pin's offset as its clock's rise arrival midway between early and late, less
# that of ck_dfi at the same copy. Hold sees the top's early and late trees apart, as flat timing
# does, since the credit for the shared tree ends at the top's gates: the early offset is the
# pin's early arrival less ck_dfi's late one, the late offset its late arrival less ck_dfi's
# early one. The ports get the least and the greatest over the four copies, rounded outwards to
# 0.1 ps. A session with both corners loaded takes SS's setup figures and FF's hold figures,
# the corner where each check binds, because one SDC serves both corners there.
def latency_lines(checks, commit):
    offsets = {}
    lines = [
        f"# Generated by scripts/partition_budgets.py (make chan-budgets) from the routed layouts of commit {commit}.",
        "# Do not edit: rebuild the top and run make chan-budgets again.",
        "#",
        "# Source latency of the partition's ck_half and ck_qtr ports in ps, relative to ck_dfi at the",
        "# same copy, least (early) and greatest (late) over the four copies, rounded outwards. Setup",
        "# takes the offsets of the arrivals midway between early and late; hold takes the early",
        "# arrival less ck_dfi's late one and the late arrival less ck_dfi's early one. SS+FF, for",
        "# sessions with both corners loaded, takes SS's setup figures and FF's hold figures.",
        "# Per copy, the early:late arrival at each pin:",
    ]
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            arrivals = clock_pins(checks, mode, corner)
            for copy, pins in sorted(arrivals.items()):
                dfi_early, dfi_late = pins["ck_dfi"]
                reference = (dfi_early + dfi_late) / 2
                for pin in CLOCK_PINS[1:]:
                    early, late = pins[pin]
                    found = offsets.setdefault((mode, pin), {})
                    found.setdefault(("setup", corner), []).append(((early + late) / 2 - reference, copy))
                    found.setdefault(("hold_early", corner), []).append((early - dfi_late, copy))
                    found.setdefault(("hold_late", corner), []).append((late - dfi_early, copy))
                figures = ", ".join(f"{pin} {pins[pin][0]:.1f}:{pins[pin][1]:.1f}" for pin in CLOCK_PINS)
                lines.append(f"# {mode} {corner} {copy}: {figures}")
    lines.append("")
    table = []
    for (mode, pin), found in offsets.items():
        for corner in ("SS", "FF", "SS+FF"):
            setup = found[("setup", "SS" if corner == "SS+FF" else corner)]
            hold_corner = "FF" if corner == "SS+FF" else corner
            hold_early = min(found[("hold_early", hold_corner)])
            hold_late = max(found[("hold_late", hold_corner)])
            rows = (("setup", "early", min(setup)), ("setup", "late", max(setup)),
                    ("hold", "early", hold_early), ("hold", "late", hold_late))
            for check, side, (value, copy) in rows:
                rounded = math.floor(round(value * 10, 6)) / 10 if side == "early" else math.ceil(round(value * 10, 6)) / 10
                lines.append(f"set source_latency({mode},{corner},{pin},{check},{side}) {rounded:.1f}")
                table.append((mode, corner, pin, PIN_CLOCKS[mode][pin], check, side, value, copy))
    return lines, table


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    checks, commit, out_path, latency_path = argv
    latency, table = latency_lines(checks, commit)
    slow = corner_data(checks, "SS")
    fast = corner_data(checks, "FF")

    # Each budget is the top's, plus the delay between the die edge and the pin, plus the
    # offset between the two levels' references: the top's mean ck_dfi arrival less the copy's
    # clock pin and the partition's own mean, each the midpoint of its early and late arrival.
    # An input's budget grows with the offset, an output's shrinks.
    def offset(data, copy):
        top = sum(data["reference"]) / 2
        pin = sum(data["clock_pin"][copy]) / 2
        return top - pin - data["chan_mean"]

    budgets = {}
    worst = {}
    for name, (least, most) in TOP_BUDGETS.items():
        sign = 1.0 if name.endswith("_in") else -1.0
        late = [(delay + sign * offset(slow, copy), copy, port, "SS")
                for copy, port, delay, credit in slow["ports"]["max"][name]]
        early = [(delay + sign * offset(data, copy), copy, port, corner)
                 for corner, data in (("SS", slow), ("FF", fast))
                 for copy, port, delay, credit in data["ports"]["min"][name]]
        high = max(late)
        low = min(early)
        budgets[name] = (least + low[0] - FLAT_HOLD_MARGIN, most + high[0])
        worst[name] = (low, high)
    # rst_n comes from the top's reset register: its arrival at the pin, counted from the
    # copy's clock pin and the partition's mean
    reset_max = max(arrival - sum(slow["clock_pin"][copy]) / 2 - slow["chan_mean"]
                    for copy, (arrival, credit) in slow["resets"]["max"].items())
    reset_min = min(arrival - sum(data["clock_pin"][copy]) / 2 - data["chan_mean"]
                    for data in (slow, fast) for copy, (arrival, credit) in data["resets"]["min"].items()) - FLAT_HOLD_MARGIN

    lines = [
        f"# Generated by scripts/partition_budgets.py (make chan-budgets) from the routed layouts of commit {commit}.",
        "# Do not edit: rebuild the top and run make chan-budgets again.",
        "#",
        "# DFI budgets at the partition pins in ps, counted from the partition's own mean ck_dfi",
        "# arrival: the top's budget at the die edge, plus the greatest delay at SS (least at SS and",
        "# FF) of the top's port buffer, hold buffers and wire over the four copies, plus the offset",
        "# between the two levels' mean references (minus for outputs), and less",
        f"# {FLAT_HOLD_MARGIN:.0f} ps on the least budgets for hold read flat.",
    ]
    for corner, data in (("SS", slow), ("FF", fast)):
        pins = " ".join(f"{copy} {early:.1f}:{late:.1f}" for copy, (early, late) in sorted(data["clock_pin"].items()))
        lines.append(f"# {corner}: top reference {data['reference'][0]:.1f}:{data['reference'][1]:.1f}, partition reference"
                     f" {data['chan_reference'][0]:.1f}:{data['chan_reference'][1]:.1f} (mean {data['chan_mean']:.1f}),"
                     f" clock pins {pins}, top hold buffers on the worst paths {data['held']}")
    for name in TOP_BUDGETS:
        low, high = worst[name]
        lines.append(f"# {name}: least from {low[1]}/{low[2]} at {low[3]} ({low[0]:+.1f}), greatest from {high[1]}/{high[2]} ({high[0]:+.1f})")
    lines.append("")
    for name, (least, most) in budgets.items():
        lines.append(f"set budget({name},min) {least:.1f}")
        lines.append(f"set budget({name},max) {most:.1f}")
    lines.append(f"set budget(rst_n,min) {reset_min:.1f}")
    lines.append(f"set budget(rst_n,max) {reset_max:.1f}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(latency_path, "w") as handle:
        handle.write("\n".join(latency) + "\n")

    print("\n".join(lines[8:]))
    print(f"{'budget':10s} {'min_ps':>8s} {'max_ps':>8s} {'toml_min_ns':>12s} {'toml_max_ns':>12s}")
    for name, (least, most) in list(budgets.items()) + [("rst_n", (reset_min, reset_max))]:
        print(f"{name:10s} {least:8.1f} {most:8.1f} {math.ceil(least) / 1000:12.3f} {math.floor(most) / 1000:12.3f}")
    print(f"{'mode':6s} {'corner':6s} {'pin':8s} {'clock':9s} {'check':6s} {'side':6s} {'ps':>8s} {'from':8s}")
    for mode, corner, pin, clock, check, side, value, copy in table:
        print(f"{mode:6s} {corner:6s} {pin:8s} {clock:9s} {check:6s} {side:6s} {value:8.2f} {copy:8s}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
