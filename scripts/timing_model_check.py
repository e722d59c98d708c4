#!/usr/bin/env python3
"""Compare the block's timing model with flat timing of the layout, port group by port group.

Each report line is 'PORT DIRECTION CLOCK LATE EARLY' in ps: for an input its setup and hold,
for an output its latest and earliest clock to output, all from the clock edge at the port.
"""

import math
import os
import re
import sys

# The model is written from the same extracted layout that flat timing reads, with the partitions
# as their own models. What remains is the interpolation of the model's tables and of the
# partition's, which read 2 ps at most on the trial layouts. 5 ps is a third of the 15 ps
# window within which every DFI port register is held, so a model that passes here cannot move a
# port by a share of the interface budget that matters.
TOLERANCE_PS = 5.0

GROUPS = [
    ("phy_in", r"ch(\d)_phy_dfi_(rddata|rddata_valid)\[\d+\]"),
    ("phy_out", r"ch(\d)_phy_dfi_(row|col|wrdata|wrdata_en|rddata_en)\[\d+\]"),
    ("mc_in", r"ch(\d)_mc_dfi_(row|col|wrdata|wrdata_en|rddata_en)\[\d+\]"),
    ("mc_out", r"ch(\d)_mc_dfi_(rddata|rddata_valid)\[\d+\]"),
    ("cfg_in", r"()(cfg_in_data\[\d+\]|cfg_in_valid|cfg_out_ready)"),
    ("cfg_out", r"()(cfg_out_data\[\d+\]|cfg_out_valid|cfg_in_ready)"),
]
QUANTITIES = {
    "input": (("setup", max), ("hold", max)),
    "output": (("clk_to_out_max", max), ("clk_to_out_min", min)),
}


def group_of(port):
    for name, pattern in GROUPS:
        found = re.fullmatch(pattern, port)
        if found:
            return (f"ch{found.group(1)}" if found.group(1) else "cfg"), name
    return None


def read_report(path, failures):
    ports = {}
    if not os.path.isfile(path):
        failures.append(f"{path}: report missing")
        return ports
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            try:
                port, direction, clock = words[0], words[1], words[2]
                late, early = float(words[3]), float(words[4])
                if direction not in QUANTITIES or len(words) != 5:
                    raise ValueError
            except (IndexError, ValueError):
                failures.append(f"{path}:{number}: line does not parse: {line.strip()!r}")
                continue
            if not (math.isfinite(late) and math.isfinite(early)) or max(abs(late), abs(early)) > 1e5:
                failures.append(f"{path}: {port} has no constrained path ({late} {early})")
                continue
            ports[port] = (direction, clock, late, early)
    if not ports:
        failures.append(f"{path}: no ports")
    return ports


def main():
    folder, corners = sys.argv[1], sys.argv[2:]
    failures = []
    rows = []
    for corner in corners:
        flat = read_report(os.path.join(folder, f"flat_{corner}.txt"), failures)
        model = read_report(os.path.join(folder, f"model_{corner}.txt"), failures)
        if not flat or not model:
            continue
        for port in sorted(set(flat) ^ set(model)):
            failures.append(f"{corner}: {port} is in the {'flat' if port in flat else 'model'} report only")
        grouped = {}
        for port in flat:
            key = group_of(port)
            if key is None:
                failures.append(f"{corner}: {port} belongs to no port group")
                continue
            grouped.setdefault(key, []).append(port)
        for channel in ["ch0", "ch1", "ch2", "ch3", "cfg"]:
            for name, _ in GROUPS:
                ports = [port for port in grouped.get((channel, name), []) if port in model]
                if (channel == "cfg") != name.startswith("cfg"):
                    continue
                if not ports:
                    failures.append(f"{channel} {name} {corner}: no ports timed")
                    continue
                direction = flat[ports[0]][0]
                for column, (quantity, worst) in enumerate(QUANTITIES[direction]):
                    flat_values = [flat[port][2 + column] for port in ports]
                    model_values = [model[port][2 + column] for port in ports]
                    gaps = [(abs(m - f), port, m - f) for port, f, m in zip(ports, flat_values, model_values)]
                    gap, gap_port, signed = max(gaps)
                    verdict = "PASS" if gap <= TOLERANCE_PS else "FAIL"
                    rows.append((verdict, channel, name, corner, quantity, len(ports),
                                 worst(flat_values), worst(model_values), signed, gap_port))

    print(f"timing model against flat timing, tolerance {TOLERANCE_PS:.1f} ps a port (ps, from the clock edge at the port)")
    print(f"{'':4} {'chan':4} {'group':7} {'corner':6} {'quantity':14} {'ports':>5} {'flat':>9} {'model':>9} {'model-flat':>10}  at port")
    for verdict, channel, name, corner, quantity, count, flat_worst, model_worst, signed, port in rows:
        print(f"{verdict:4} {channel:4} {name:7} {corner:6} {quantity:14} {count:5d} {flat_worst:9.1f} {model_worst:9.1f} {signed:10.1f}  {port}")
    for failure in failures:
        print(f"FAIL {failure}")
    failed = failures or any(row[0] == "FAIL" for row in rows)
    if failed:
        print(f"FAIL timing model: {sum(row[0] == 'FAIL' for row in rows)} of {len(rows)} rows beyond {TOLERANCE_PS:.1f} ps, {len(failures)} other faults")
        sys.exit(1)
    print(f"PASS timing model: {len(rows)} rows within {TOLERANCE_PS:.1f} ps of flat timing")


if __name__ == "__main__":
    main()
