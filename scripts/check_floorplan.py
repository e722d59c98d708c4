"""Hold a placed level to the floorplan of the specification.

Run inside openroad's Python:
    openroad -python -exit scripts/check_floorplan.py -- LEVEL DEF SETTINGS LEF...
LEVEL is jannu_chan or jannu_mbist, SETTINGS the level's flow settings (flow/LEVEL/setup.tcl).
Prints one line per rule and ends with FLOORPLAN PASS or FLOORPLAN FAIL (exit 1).
"""

import re
import sys

import odb

ROW_UM = 0.27
TOLERANCE_UM = 0.05


class Checker:
    def __init__(self):
        self.failures = 0

    def rule(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def load(def_path, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_path)
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def rect_um(block, box):
    return (um(block, box.xMin()), um(block, box.yMin()), um(block, box.xMax()), um(block, box.yMax()))


def settings_text(path):
    with open(path) as handle:
        return handle.read()


def routing_layers(text):
    match = re.search(r"set_routing_layers\s+.*-signal\s+(\S+)-(\S+)", text)
    if not match:
        return None
    return match.group(1), match.group(2)


def is_fill(master):
    name = master.getName()
    return name.startswith("FILLER") or name.startswith("DECAP")


def cell_area(block, region=None):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master):
            continue
        if region is not None:
            x, y = inst.getLocation()
            if not (region[0] <= um(block, x) < region[2] and region[1] <= um(block, y) < region[3]):
                continue
        total += um(block, master.getWidth()) * um(block, master.getHeight())
    return total


def pin_places(block):
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                places[bterm.getName()] = (box.getTechLayer().getName(), rect_um(block, box))
    return places


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if abs(y1 - die[3]) < TOLERANCE_UM:
        return "north"
    if abs(y0 - die[1]) < TOLERANCE_UM:
        return "south"
    if abs(x1 - die[2]) < TOLERANCE_UM:
        return "east"
    if abs(x0 - die[0]) < TOLERANCE_UM:
        return "west"
    return "inside"


def bus_index(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def check_bit_order(check, places, prefix, descending=False):
    buses = {}
    for name, (_, box) in places.items():
        if name.startswith(prefix):
            base, index = bus_index(name)
            buses.setdefault(base, []).append((index, (box[0] + box[2]) / 2))
    for base, bits in sorted(buses.items()):
        bits.sort()
        xs = [x for _, x in bits]
        if descending:
            xs.reverse()
        rising = all(b > a for a, b in zip(xs, xs[1:]))
        check.rule(f"bit order {base}", len(xs) < 2 or rising, f"{len(xs)} pins, x from {xs[0]:.2f} to {xs[-1]:.2f} um")


def check_partition(check, block, settings):
    die = rect_um(block, block.getDieArea())
    core = rect_um(block, block.getCoreArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    check.rule("die height", abs(height - 128.52) < TOLERANCE_UM, f"{width:.3f} x {height:.3f} um (476 rows, 128.52 um)")
    rows = round((core[3] - core[1]) / ROW_UM)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area(block) / core_area
    check.rule("utilization", 67.0 <= utilization <= 69.0, f"{utilization:.1f}% over a core of {rows} rows (plan 68%, 67 to 69)")

    places = pin_places(block)
    for name, (layer, box) in sorted(places.items()):
        side = edge_of(box, die)
        if name.startswith("mc_dfi_"):
            want = ("north", "M5")
        elif name.startswith("phy_dfi_"):
            want = ("south", "M5")
        else:
            want = ("east", "M4")
        check.rule(f"pin {name}", (side, layer) == want, f"{side} {layer} (plan {want[0]} {want[1]})")
    check_bit_order(check, places, "mc_dfi_")
    check_bit_order(check, places, "phy_dfi_")

    clocks = [places.get(name) for name in ("ck_dfi", "ck_half", "ck_qtr")]
    if all(clocks):
        ys = [(box[1] + box[3]) / 2 for _, box in clocks]
        middle = (die[1] + die[3]) / 2
        check.rule("clock pins together at mid-height", max(ys) - min(ys) < 2.0 and abs(sum(ys) / 3 - middle) < 5.0,
                   f"y = {', '.join(f'{y:.2f}' for y in ys)} um, middle {middle:.2f}")
    else:
        check.rule("clock pins together at mid-height", False, "a clock pin is missing")

    layers = routing_layers(settings)
    check.rule("routing layers", layers is not None and layers[1] == "M5", f"signal layers {layers} (plan up to M5)")


def check_top(check, block, settings):
    die = rect_um(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    check.rule("die height", abs(height - 132.84) < TOLERANCE_UM, f"{width:.3f} x {height:.3f} um (492 rows, 132.84 um)")
    aspect = width / height
    check.rule("aspect ratio", 4.8 <= aspect <= 5.2, f"{aspect:.2f} to 1 (about 5 to 1, 4.8 to 5.2)")

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "jannu_chan"),
                        key=lambda inst: inst.getLocation()[0])
    names = [inst.getName() for inst in partitions]
    check.rule("partitions west to east", names == ["u_chan0", "u_chan1", "u_chan2", "u_chan3"], ", ".join(names))
    if len(partitions) == 4:
        orients = [inst.getOrient() for inst in partitions]
        check.rule("partition orientation", orients == ["R0", "R0", "MY", "MY"], ", ".join(orients))
        boxes = [rect_um(block, inst.getBBox()) for inst in partitions]
        for box, inst in zip(boxes, partitions):
            inset_south = box[1] - die[1]
            inset_north = die[3] - box[3]
            check.rule(f"{inst.getName()} port strips", abs(inset_south - 2.16) < TOLERANCE_UM and abs(inset_north - 2.16) < TOLERANCE_UM,
                       f"{inset_south:.2f} um south, {inset_north:.2f} um north (plan 2.16)")
        channels = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        check.rule("channels between partitions", all(0.0 < gap <= 10.0 + 0.001 for gap in channels),
                   f"{channels[0]:.2f} and {channels[1]:.2f} um (plan at most 10)")
        column = (boxes[1][2], die[1], boxes[2][0], die[3])
        column_area = (column[2] - column[0]) * (column[3] - column[1])
        srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
        macro_area = 0.0
        inside = True
        for inst in srams:
            box = rect_um(block, inst.getBBox())
            macro_area += (box[2] - box[0]) * (box[3] - box[1])
            inside = inside and column[0] <= box[0] and box[2] <= column[2]
        check.rule("SRAM count", len(srams) == 13, f"{len(srams)} (plan 13)")
        check.rule("SRAMs inside the column", inside, f"column x {column[0]:.2f} to {column[2]:.2f} um")
        utilization = 100.0 * (cell_area(block, column) + macro_area) / column_area
        check.rule("column utilization", 61.0 <= utilization <= 63.0, f"{utilization:.1f}% (plan 62%, 61 to 63)")
        orients = sorted(inst.getOrient() for inst in srams)
        pairs = orients.count("R0") - orients.count("MY")
        check.rule("SRAM pairs R0 and MY", set(orients) <= {"R0", "MY"} and abs(pairs) <= 1, ", ".join(orients))

    places = pin_places(block)
    for name, (layer, box) in sorted(places.items()):
        side = edge_of(box, die)
        centre = (box[0] + box[2]) / 2
        match = re.match(r"ch(\d)_(mc|phy)_dfi_", name)
        if match and len(partitions) == 4:
            owner = rect_um(block, partitions[int(match.group(1))].getBBox())
            want = "north" if match.group(2) == "mc" else "south"
            # a pin may stand up to half a channel beyond its partition's edge
            above = owner[0] - 5.0 <= centre <= owner[2] + 5.0
            check.rule(f"pin {name}", side == want and above, f"{side} at x {centre:.2f} um (plan {want}, over {partitions[int(match.group(1))].getName()})")
        elif len(partitions) == 4:
            inside = boxes[1][2] <= centre <= boxes[2][0]
            want = "south" if name == "ck_dfi" else "north"
            check.rule(f"pin {name}", side == want and inside, f"{side} at x {centre:.2f} um (plan {want} edge of the column)")
    # mirrored partitions (MY) carry their bits from east to west
    for channel in range(4):
        for side in ("mc", "phy"):
            check_bit_order(check, places, f"ch{channel}_{side}_dfi_", descending=channel >= 2)

    layers = routing_layers(settings)
    check.rule("routing layers", layers is not None and layers[1] == "M7", f"signal layers {layers} (plan up to M7)")


def main(argv):
    if len(argv) < 4:
        print("usage: check_floorplan.py LEVEL DEF SETTINGS LEF...")
        print("FLOORPLAN FAIL")
        return 1
    level, def_path, settings_path = argv[0], argv[1], argv[2]
    check = Checker()
    _, block = load(def_path, argv[3:])
    settings = settings_text(settings_path)
    if level == "jannu_chan":
        check_partition(check, block, settings)
    elif level == "jannu_mbist":
        check_top(check, block, settings)
    else:
        check.rule("level", False, f"unknown level {level}")
    print("FLOORPLAN PASS" if check.failures == 0 else f"FLOORPLAN FAIL ({check.failures} rules)")
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if "--" in arguments:
        arguments = arguments[arguments.index("--") + 1:]
    sys.exit(main(arguments))
