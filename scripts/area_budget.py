"""Cell area of a final layout by contributor: logic, spares, and hold buffers by mode and stage.

usage: openroad -python -exit scripts/area_budget.py -- LEVEL STAGE_ROOT REPORT LEF...

Reads STAGE_ROOT/final/LEVEL.def and LEVEL_spares.txt, the hold lists of the tree and
global-route stages (clock/hold_func.txt, clock/hold_shift.txt, groute/hold.txt) and the ECO
rounds' change reports (eco/changes_N.rpt). A hold buffer in the final layout that none of
them names, or a missing file, stops the script.
"""

import re
import sys
from pathlib import Path

import odb

# the ECO rounds, as the flow runs them
ECO_ROUNDS = {1: "func ECO round at SS", 2: "func ECO round at FF", 3: "shift ECO round at FF", 4: "func ECO round at SS"}


def names_in(path):
    text = Path(path).read_text()
    return {line.split()[0] for line in text.splitlines() if line.strip() and not line.startswith("#")}


def eco_added(path):
    added = set()
    section = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("## "):
            section = line[3:].strip()
        elif section == "added" and line.strip():
            added.add(line.split()[0])
    return added


def main(argv):
    if len(argv) < 4:
        raise SystemExit(__doc__)
    level, root, report = argv[:3]
    lefs = argv[3:]
    root = Path(root)
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), str(root / "final" / f"{level}.def"))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    spares = names_in(root / "final" / f"{level}_spares.txt")
    tree_func = names_in(root / "clock" / "hold_func.txt")
    tree_shift = names_in(root / "clock" / "hold_shift.txt") - tree_func
    groute = names_in(root / "groute" / "hold.txt") - tree_func - tree_shift
    stages = [("func hold, tree stage", tree_func), ("shift hold, tree stage", tree_shift),
              ("func hold, global route", groute)]
    for number, title in ECO_ROUNDS.items():
        stages.append((f"hold, {title}", {name for name in eco_added(root / "eco" / f"changes_{number}.rpt")
                                           if name.startswith("hold")}))

    rows = {"logic and clock tree": [0, 0.0], "spare groups": [0, 0.0]}
    for title, _ in stages:
        rows[title] = [0, 0.0]
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")) or master.isBlock():
            continue
        name = inst.getName()
        area = master.getWidth() * master.getHeight() / unit / unit
        if name in spares:
            key = "spare groups"
        elif name.startswith("hold") and re.match(r"^(BUF|HB)", master.getName()):
            key = next((title for title, members in stages if name in members), None)
            if key is None:
                unplaced.append(name)
                continue
        else:
            key = "logic and clock tree"
        rows[key][0] += 1
        rows[key][1] += area
    if unplaced:
        raise SystemExit(f"area_budget: {len(unplaced)} hold buffers named by no stage, {unplaced[0]} first")

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / unit / unit
    total = sum(area for _, area in rows.values())
    hold = sum(area for key, (_, area) in rows.items() if "hold" in key)
    with open(report, "w") as out:
        out.write(f"# cell area of {level} by contributor, from {root}/final (written by scripts/area_budget.py)\n")
        out.write(f"{'contributor':34s} {'cells':>7s} {'um2':>9s} {'points':>7s}\n")
        for key, (count, area) in rows.items():
            out.write(f"{key:34s} {count:7d} {area:9.1f} {100 * area / core_area:7.2f}\n")
        out.write(f"{'hold buffers, all':34s} {sum(count for key, (count, _) in rows.items() if 'hold' in key):7d}"
                  f" {hold:9.1f} {100 * hold / core_area:7.2f}\n")
        out.write(f"{'all cells':34s} {sum(count for count, _ in rows.values()):7d} {total:9.1f}"
                  f" {100 * total / core_area:7.2f}\n")
        out.write(f"core {core_area:.1f} um2, utilization {100 * total / core_area:.1f}%\n")
    print(Path(report).read_text(), end="")
    return 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if "--" in arguments:
        arguments = arguments[arguments.index("--") + 1:]
    sys.exit(main(arguments))
