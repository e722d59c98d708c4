#!/usr/bin/env python3
"""Copy of a netlist with one tree-change lockup latch removed or clocked by the tree it leads into."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
TREE_LATCH = re.compile(r"^scan_lockup_\d+_tree_\d+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def module_span(text, top):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not header:
        sys.exit(f"lockup_fault: no module {top}")
    body = text.index(");", header.end()) + 2
    return body, re.compile(r"^endmodule", re.M).search(text, body).start()


def next_flop(cells, net):
    """The scan flop whose SI the net reaches through buffers."""
    for _ in range(64):
        loads = [(master, pins) for master, _, pins, _ in cells if net in pins.values()
                 and not any(pin in ("Y", "Q", "QN") and pins[pin] == net for pin in pins)]
        for master, pins in loads:
            if master.startswith("SDFH") and pins.get("SI") == net:
                return pins
        buffers = [pins for master, pins in loads if re.match(r"^(BUF|HB)", master) and pins.get("A") == net]
        if len(buffers) != 1:
            return None
        net = buffers[0]["Y"]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", choices=("remove", "reclock"), required=True)
    parser.add_argument("--latch", help="the latch to change; the first tree-change latch by name if not given")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    start, end = module_span(text, options.top)
    cells = []
    for match in INSTANCE.finditer(text, start, end):
        if match.group(1) not in KEYWORDS:
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            cells.append((match.group(1), match.group(2).lstrip("\\"), pins, match))

    latches = sorted(name for master, name, _, _ in cells if master.startswith("DLL") and TREE_LATCH.match(name))
    name = options.latch or (latches[0] if latches else None)
    found = [cell for cell in cells if cell[1] == name]
    if not found:
        sys.exit(f"lockup_fault: no tree-change latch in {options.top}" if name is None else f"lockup_fault: no latch {name}")
    master, _, pins, match = found[0]

    if options.fault == "reclock":
        flop = next_flop(cells, pins["Q"])
        if flop is None:
            sys.exit(f"lockup_fault: {name}: no scan flop after it")
        statement = re.sub(r"\.CLK\(\s*[^()]*?\s*\)", f".CLK({flop['CLK']})", match.group(0))
        Path(options.out).write_text(text[:match.start()] + statement + text[match.end():])
        print(f"lockup_fault: {name} ({master}) moved from clock net {pins['CLK']} to {flop['CLK']}, "
              f"the clock of the flop after it")
        return

    # Every load of the latch's output takes its input net instead.
    body = text[start:match.start()] + text[match.end():end]
    output = re.escape(pins["Q"])
    body, loads = re.subn(rf"\.(\w+)\(\s*{output}\s*\)", rf".\1({pins['D']})", body)
    if loads == 0:
        sys.exit(f"lockup_fault: {name}: its output {pins['Q']} drives nothing")
    Path(options.out).write_text(text[:start] + body + text[end:])
    print(f"lockup_fault: {name} ({master}) removed, {loads} loads of {pins['Q']} moved to {pins['D']}")


if __name__ == "__main__":
    main()
