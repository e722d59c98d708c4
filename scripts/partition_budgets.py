#!/usr/bin/env python3
"""Derive the partition's DFI port budgets and its clock ports' source latency from the routed top.

usage: partition_budgets.py CHECKS_DIR COMMIT BUDGETS.tcl LATENCY.tcl [rewrite]

Reads top_ports_SS.txt, top_ports_FF.txt, chan_reference_SS.txt and chan_reference_FF.txt
from CHECKS_DIR for the budgets of the partition's func SDC, and clock_pins_func_SS.txt,
clock_pins_func_FF.txt and clock_pins_func_TT.txt for the source latency of its ck_half and ck_qtr clocks. When every
measured figure lies inside the committed files, they are left as they are; otherwise both are
written again from this measurement, with the guard bands. With 'rewrite' they are written
again in any case, after a change of the guard bands.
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

# Guard bands in ps, on each side of every budget and on the outer side of every clock offset,
# for what still moves between two layouts of the top once its DFI port paths keep just their
# buffer and wire: the largest motion of each between the first two rounds of release 2.1, plus
# 1 to 2 ps (the specification derives them and holds each against its interface's window).
# The PHY outputs are the exception: their launch register drives the pin through one
# inverter, so the partition can't pad them, and their early window is about 8 ps. A guard
# band there is a hold miss that nothing inside can mend, so it stays at 2 ps.
GUARD = {"phy_in": 5.0, "phy_out": 2.0, "mc_in": 7.0, "mc_out": 12.0, "rst_n": 26.0, "clock": 7.0}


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
PIN_CLOCKS = {"ck_dfi": "ck_dfi", "ck_half": "ck_half", "ck_qtr": "ck_qtr"}


def clock_pins(checks, corner):
    """The shared point's (early, late) and {copy: {pin: (early, late)}} of the top's func clocks."""
    name = f"clock_pins_func_{corner}.txt"
    arrivals = {}
    shared = None
    for words in read_table(f"{checks}/{name}"):
        if words[0] in ("mode", "corner") and len(words) == 2:
            if words[1] != {"mode": "func", "corner": corner}[words[0]]:
                raise SystemExit(f"partition_budgets: {name} is for {words[0]} {words[1]}")
        elif words[0] == "shared" and len(words) == 5:
            if words[2] != "ck_dfi":
                raise SystemExit(f"partition_budgets: {name} gives {words[2]} at the shared point")
            shared = (float(words[3]), float(words[4]))
        elif words[0] == "clock_pin" and len(words) == 6:
            copy, pin, clock = words[1:4]
            if PIN_CLOCKS.get(pin) != clock:
                raise SystemExit(f"partition_budgets: {name} gives {clock} at {copy}/{pin}")
            arrivals.setdefault(copy, {})[pin] = (float(words[4]), float(words[5]))
        else:
            raise SystemExit(f"partition_budgets: unread line in {name}: {' '.join(words)}")
    if shared is None:
        raise SystemExit(f"partition_budgets: {name} has no shared point")
    if len(arrivals) != 4 or any(set(pins) != set(CLOCK_PINS) for pins in arrivals.values()):
        raise SystemExit(f"partition_budgets: {name} lacks a clock pin of some copy")
    return shared, arrivals


def round_out(value, side):
    scaled = round(value * 10, 6)
    return (math.floor(scaled) if side == "early" else math.ceil(scaled)) / 10


# Each trunk is timed from the last cell that the three share, early and late apart. A ck_half
# or ck_qtr offset at one copy is its trunk's early delay less ck_dfi's late one (early) and its
# late delay less ck_dfi's early one (late), which is what a crossing path sees in flat timing
# once the shared part is credited. The copies are taken one at a time, then the least early
# and the greatest late offset over the four, at each of sign-off's corners.
def clock_offsets(checks):
    offsets = {}
    table = []
    for corner in ("SS", "FF", "TT"):
        shared, arrivals = clock_pins(checks, corner)
        for copy, pins in sorted(arrivals.items()):
            trunk = {pin: (pins[pin][0] - shared[0], pins[pin][1] - shared[1]) for pin in CLOCK_PINS}
            row = [corner, copy, trunk]
            for pin in CLOCK_PINS[1:]:
                early = trunk[pin][0] - trunk["ck_dfi"][1]
                late = trunk[pin][1] - trunk["ck_dfi"][0]
                offsets.setdefault((corner, pin), []).append((early, late, copy))
                row.append((early, late))
            table.append(row)
    figures = {}
    for corner in ("SS", "FF", "TT"):
        for pin in CLOCK_PINS[1:]:
            found = offsets[(corner, pin)]
            figures[(corner, pin, "early")] = min(early for early, _, _ in found)
            figures[(corner, pin, "late")] = max(late for _, late, _ in found)
    return figures, table


def latency_lines(figures, table, commit):
    lines = [
        f"# Generated by scripts/partition_budgets.py (make chan-budgets) from the routed layouts of commit {commit}.",
        "# Do not edit: rebuild the top and run make chan-budgets again.",
        "#",
        "# Source latency of the partition's ck_half and ck_qtr clocks in ps, against ck_dfi at the same",
        "# copy, each trunk timed from the last cell that the trunks share: early is the trunk's early",
        "# delay less ck_dfi's late one, late its late delay less ck_dfi's early one, each copy on its",
        f"# own, then the least and greatest over the four, widened by {GUARD['clock']:.0f} ps (the guard band) and",
        "# rounded outwards.",
        "# Per copy, each trunk's early:late delay from the shared cell, and the offsets:",
    ]
    for corner, copy, trunk, half, quarter in table:
        trunks = ", ".join(f"{pin} {trunk[pin][0]:.1f}:{trunk[pin][1]:.1f}" for pin in CLOCK_PINS)
        lines.append(f"# {corner} {copy}: {trunks}; offsets ck_half {half[0]:+.1f}:{half[1]:+.1f},"
                     f" ck_qtr {quarter[0]:+.1f}:{quarter[1]:+.1f}")
    lines.append("")
    for corner in ("SS", "FF", "TT"):
        for pin in CLOCK_PINS[1:]:
            for side, sign in (("early", -1.0), ("late", 1.0)):
                value = round_out(figures[(corner, pin, side)] + sign * GUARD["clock"], side)
                lines.append(f"set clock_offset({corner},{pin},{side}) {value:.1f}")
    return lines


def read_committed(path, pattern):
    """{key: value} of the 'set NAME(key) value' lines of a committed file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "set" and words[1].startswith(pattern + "("):
                values[words[1][len(pattern) + 1:-1]] = float(words[2])
    return values


def main(argv):
    if len(argv) not in (4, 5) or (len(argv) == 5 and argv[4] != "rewrite"):
        raise SystemExit(__doc__)
    checks, commit, out_path, latency_path = argv[:4]
    rewrite = len(argv) == 5
    figures, table = clock_offsets(checks)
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
    budgets["rst_n"] = (reset_min, reset_max)

    # containment: every figure of this round against the committed files
    committed_budgets = read_committed(out_path, "budget")
    committed_offsets = read_committed(latency_path, "clock_offset")
    outside = []
    for name, (least, most) in budgets.items():
        if name + ",min" not in committed_budgets or least < committed_budgets[name + ",min"]:
            outside.append(f"budget({name},min) measured {least:.1f}, committed {committed_budgets.get(name + ',min')}")
        if name + ",max" not in committed_budgets or most > committed_budgets[name + ",max"]:
            outside.append(f"budget({name},max) measured {most:.1f}, committed {committed_budgets.get(name + ',max')}")
    for (corner, pin, side), value in figures.items():
        key = f"{corner},{pin},{side}"
        held = committed_offsets.get(key)
        if held is None or (side == "early" and value < held) or (side == "late" and value > held):
            outside.append(f"clock_offset({key}) measured {value:.1f}, committed {held}")

    print(f"{'budget':10s} {'min_ps':>8s} {'max_ps':>8s} {'committed_min':>14s} {'committed_max':>14s}")
    for name, (least, most) in budgets.items():
        print(f"{name:10s} {least:8.1f} {most:8.1f} {committed_budgets.get(name + ',min', float('nan')):14.1f}"
              f" {committed_budgets.get(name + ',max', float('nan')):14.1f}")
    print(f"{'corner':6s} {'clock':8s} {'side':6s} {'ps':>8s} {'committed':>10s}")
    for (corner, pin, side), value in figures.items():
        print(f"{corner:6s} {pin:8s} {side:6s} {value:8.1f} {committed_offsets.get(f'{corner},{pin},{side}', float('nan')):10.1f}")
    if not outside and not rewrite:
        print("chan-budgets: every figure lies inside the committed budgets and clock offsets; files left as they are")
        return 0
    if rewrite:
        print("chan-budgets: written again from this measurement, as asked")
    print("chan-budgets: outside the committed files:" if outside else "chan-budgets: nothing lies outside the committed files")
    for line in outside:
        print(f"  {line}")

    lines = [
        f"# Generated by scripts/partition_budgets.py (make chan-budgets) from the routed layouts of commit {commit}.",
        "# Do not edit: rebuild the top and run make chan-budgets again.",
        "#",
        "# DFI budgets at the partition pins in ps, counted from the partition's own mean ck_dfi",
        "# arrival: the top's budget at the die edge, plus the greatest delay at SS (least at SS and",
        "# FF) of the top's port buffer and wire over the four copies, plus the offset between the two",
        "# levels' mean references (minus for outputs), less",
        f"# {FLAT_HOLD_MARGIN:.0f} ps on the least budgets for hold read flat, and widened by each",
        "# interface's guard band.",
    ]
    for corner, data in (("SS", slow), ("FF", fast)):
        pins = " ".join(f"{copy} {early:.1f}:{late:.1f}" for copy, (early, late) in sorted(data["clock_pin"].items()))
        lines.append(f"# {corner}: top reference {data['reference'][0]:.1f}:{data['reference'][1]:.1f}, partition reference"
                     f" {data['chan_reference'][0]:.1f}:{data['chan_reference'][1]:.1f} (mean {data['chan_mean']:.1f}),"
                     f" clock pins {pins}, top hold buffers on the worst paths {data['held']}")
    for name in TOP_BUDGETS:
        low, high = worst[name]
        lines.append(f"# {name}: least from {low[1]}/{low[2]} at {low[3]} ({low[0]:+.1f}), greatest from {high[1]}/{high[2]} ({high[0]:+.1f})")
    lines.append("# guard bands: " + ", ".join(f"{name} {GUARD[name]:.0f} ps" for name in budgets))
    lines.append("")
    for name, (least, most) in budgets.items():
        lines.append(f"set budget({name},min) {least - GUARD[name]:.1f}")
        lines.append(f"set budget({name},max) {most + GUARD[name]:.1f}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(latency_path, "w") as handle:
        handle.write("\n".join(latency_lines(figures, table, commit)) + "\n")
    print("signoff/jannu_chan.toml port budgets in ns (least rounded up, greatest down):")
    for name, (least, most) in budgets.items():
        print(f"  {name:8s} [{math.ceil(least - GUARD[name]) / 1000:.3f}, {math.floor(most + GUARD[name]) / 1000:.3f}]")
    print(f"chan-budgets: wrote {out_path} and {latency_path}; rebuild both levels and run it again")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
