#!/usr/bin/env python3
"""Side-by-side slack of the compared DFI pins: the partition alone against each copy, flat."""

import sys

rows = {}
for path in sys.argv[1:]:
    corner = path.rsplit("_", 1)[1].split(".")[0]
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 7:
                raise SystemExit(f"port_compare: unread line in {path}: {line.strip()}")
            level, copy, pin, check, slack = words[:5]
            rows.setdefault((pin, check, corner), {})[copy] = float(slack)
if not rows:
    raise SystemExit("port_compare: no figures read")

copies = ("u_chan0", "u_chan1", "u_chan2", "u_chan3")
print(f"{'pin':20s} {'check':5s} {'corner':6s} {'alone':>8s} " + " ".join(f"{copy:>8s}" for copy in copies)
      + f" {'flat_worst':>10s} {'gap':>7s}")
for (pin, check, corner), found in sorted(rows.items()):
    if "alone" not in found or any(copy not in found for copy in copies):
        raise SystemExit(f"port_compare: {pin} {check} {corner} lacks a level or a copy")
    worst = min(found[copy] for copy in copies)
    kind = "setup" if check == "max" else "hold"
    print(f"{pin:20s} {kind:5s} {corner:6s} {found['alone']:8.1f} " + " ".join(f"{found[copy]:8.1f}" for copy in copies)
          + f" {worst:10.1f} {worst - found['alone']:+7.1f}")
