#!/usr/bin/env python3
"""Copy of the top's netlist with test-mode holds opened, each hold gate found from its port."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PASSING_GATE = re.compile(r"^(AND2|OR2)x")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
CHANNELS = 4
SCAN_CHAINS = 8


def held_ports():
    """Outputs held at 0 while scan_mode is high, in the order of the scan flush's held vector."""
    ports = []
    for channel in range(CHANNELS):
        for field in ("phy_dfi_row", "phy_dfi_col"):
            ports += [f"ch{channel}_{field}[{bit}]" for bit in (21, 22, 23, 45, 46, 47)]
        for field in ("phy_dfi_wrdata_en", "phy_dfi_rddata_en", "mc_dfi_rddata_valid"):
            ports += [f"ch{channel}_{field}[{bit}]" for bit in (0, 1)]
    return ports + ["cfg_in_ready", "cfg_out_valid"]


class Cell:
    def __init__(self, match, offset):
        self.master = match.group(1)
        self.name = match.group(2)
        self.pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        self.start = offset + match.start()
        self.end = offset + match.end()
        self.text = match.group(0)

    def inputs(self):
        return {pin: net for pin, net in self.pins.items() if pin not in OUTPUT_PINS}


def read_top(text, top):
    """Kit cells of the top module, with their drivers and the loads of every net."""
    header = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not header:
        sys.exit(f"release_hold: no module {top}")
    end = re.compile(r"^endmodule", re.M).search(text, header.end())
    body_start = text.index(");", header.end()) + 2
    body = text[body_start:end.start()]
    cells = [Cell(match, body_start) for match in INSTANCE.finditer(body) if match.group(1) not in KEYWORDS]
    cells = [cell for cell in cells if KIT_CELL.search(cell.master)]
    drivers = {}
    loads = {}
    for cell in cells:
        for pin, net in cell.pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell
            else:
                loads.setdefault(net, []).append(cell)
    return cells, drivers, loads


def scan_mode_tree(loads, port):
    """Every net that buffers and inverters make of the scan_mode port, with its inversion."""
    tree = {port: 0}
    pending = [port]
    while pending:
        net = pending.pop()
        for cell in loads.get(net, []):
            if not (BUFFER.match(cell.master) or INVERTER.match(cell.master)) or "Y" not in cell.pins:
                continue
            out = cell.pins["Y"]
            if out not in tree:
                tree[out] = tree[net] ^ bool(INVERTER.match(cell.master))
                pending.append(out)
    return tree


def find_hold(port, drivers, tree):
    """The first gate behind a port, through buffers and inverters, that reads the scan_mode tree."""
    path = []
    net = port
    while len(path) < 64:
        cell = drivers.get(net)
        if cell is None:
            sys.exit(f"release_hold: {port}: net {net} has no driving cell in the top")
        if BUFFER.match(cell.master) or INVERTER.match(cell.master):
            if cell.pins.get("A") in tree:
                sys.exit(f"release_hold: {port}: {cell.name} ({cell.master}) buffers scan_mode itself, no gate to open")
            path.append(cell)
            net = cell.pins.get("A")
            continue
        tree_pins = [pin for pin, input_net in cell.inputs().items() if input_net in tree]
        if not tree_pins:
            sys.exit(f"release_hold: {port}: first gate {cell.name} ({cell.master}) reads no scan_mode net")
        return cell, tree_pins, path
    sys.exit(f"release_hold: {port}: more than 64 buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="jannu_mbist")
    parser.add_argument("--scan-mode", default="scan_mode", help="the scan_mode port")
    parser.add_argument("--port", action="append", default=[], help="held output bit, as ch2_phy_dfi_col[46]")
    parser.add_argument("--held", action="store_true", help="every output held while scan_mode is high")
    parser.add_argument("--scan-out", action="store_true", help="every scan_out bit, held while scan_mode is low")
    parser.add_argument("--bypass", action="store_true",
                        help="connect the gate's data input to the cell behind it instead of tying the scan_mode input")
    options = parser.parse_args()

    scan_out = [f"scan_out[{bit}]" for bit in range(SCAN_CHAINS)]
    ports = options.port + (held_ports() if options.held else []) + (scan_out if options.scan_out else [])
    if not ports:
        sys.exit("release_hold: no port given")

    text = Path(options.netlist).read_text()
    cells, drivers, loads = read_top(text, options.top)
    tree = scan_mode_tree(loads, options.scan_mode)
    if len(tree) == 1:
        sys.exit(f"release_hold: {options.scan_mode} drives no buffer or inverter")

    edits = {}
    for port in ports:
        gate, tree_pins, path = find_hold(port, drivers, tree)

        # scan_out is held while scan_mode is low, every other port while it is high
        released_mode = 1 if port in scan_out else 0
        through = f"{len(path)} buffer{'s' if len(path) != 1 else ''}"
        if options.bypass:
            data_pins = [pin for pin in gate.inputs() if pin not in tree_pins]
            if not PASSING_GATE.match(gate.master) or len(data_pins) != 1 or not path:
                sys.exit(f"release_hold: {port}: {gate.name} ({gate.master}) cannot be bypassed")
            consumer = path[-1]
            data = gate.pins[data_pins[0]]
            edits[consumer.name] = (consumer, {"A": data})
            print(f"release_hold: {port}: {gate.name} ({gate.master}) bypassed, {consumer.name}/A on {data}")
            continue
        ties = {}
        for pin in tree_pins:
            value = released_mode ^ tree[gate.pins[pin]]
            ties[pin] = f"1'b{value}"
            print(f"release_hold: {port}: {gate.name} ({gate.master}) after {through}, {pin} on {gate.pins[pin]} "
                  f"({'inverted ' if tree[gate.pins[pin]] else ''}scan_mode) tied to {value}")
        edits[gate.name] = (gate, ties)

    pieces = []
    position = 0
    for cell, changes in sorted(edits.values(), key=lambda edit: edit[0].start):
        statement = cell.text
        for pin, net in changes.items():
            statement = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", statement)
        pieces += [text[position:cell.start], statement]
        position = cell.end
    pieces.append(text[position:])
    Path(options.out).write_text("".join(pieces))
    print(f"release_hold: {len(edits)} cells changed for {len(ports)} ports")


if __name__ == "__main__":
    main()
