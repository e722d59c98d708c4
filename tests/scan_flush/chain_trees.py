#!/usr/bin/env python3
"""Clock trees, changes of tree and lockup latches along every scan chain of a routed netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from scan_netlist import read_netlist, read_spares

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT_GATE = re.compile(r"^AND2x")
SYNCHRONIZER_FIRST = re.compile(r"stage_q\[0\]")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
FAULTS_SHOWN = 10


class ChainFault(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_ports(path):
    """{module: {port: (direction, bit names from the top bit down)}} of a netlist."""
    ports = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*module\s+(\w+)", line)
        if match:
            current = ports.setdefault(match.group(1), {})
            continue
        match = PORT.match(line)
        if match and current is not None:
            for name in match.group(4).split(","):
                name = name.strip()
                if match.group(2) is None:
                    bits = [name]
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                current[name] = (match.group(1), bits)
    return ports


def split_bits(text, bits, where):
    """The nets joined to a lower module's port, one for each of its bits."""
    if text.startswith("{"):
        nets = [net.strip() for net in text.strip("{}").split(",")]
    elif len(bits) == 1:
        nets = [text]
    elif re.match(r"^\\?[\w$.]+$", text):
        nets = [f"{text}{bit[bit.rindex('['):]}" for bit in bits]
    else:
        nets = []
    if len(nets) != len(bits):
        sys.exit(f"chain_trees: {where}: cannot split '{text}' into {len(bits)} bits")
    return nets


class Module:
    """One module's cells with the driver of every net, lower modules' pins included."""

    def __init__(self, name, instances, ports, masters):
        self.name = name
        self.inputs = set()
        for direction, bits in ports.get(name, {}).values():
            if direction == "input":
                self.inputs.update(bits)
        self.cells = {}
        self.drivers = {}
        self.connections = {}
        self.forward = {}
        for master, instance, pins in instances:
            self.cells[instance] = (master, pins)
            if master in masters:
                for pin, text in pins.items():
                    if pin not in ports.get(master, {}):
                        sys.exit(f"chain_trees: {name}: {instance} joins {master} at {pin}, which it does not have")
                    direction, bits = ports[master][pin]
                    for bit, net in zip(bits, split_bits(text, bits, f"{name} {instance}.{pin}")):
                        self.connections[(instance, bit)] = net
                        if direction == "output":
                            self.drivers[net] = (instance, bit)
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
            if (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins and "Y" in pins:
                self.forward.setdefault(pins["A"], []).append(pins["Y"])

    def buffered(self, port):
        """The port's net and every net that buffers and inverters make of it."""
        nets = {port}
        pending = [port]
        while pending:
            for out in self.forward.get(pending.pop(), []):
                if out not in nets:
                    nets.add(out)
                    pending.append(out)
        return nets


class Element:
    def __init__(self, kind, path, instance, master, tree):
        self.kind = kind
        self.path = path
        self.instance = instance
        self.master = master
        self.tree = tree

    def name(self):
        return ".".join(plain(part) for part in self.path + (self.instance,))


class Design:
    def __init__(self, top, netlists, trees, roots):
        instances = {}
        ports = {}
        for path in netlists:
            instances.update(read_netlist(path))
            ports.update(read_ports(path))
        if top not in instances:
            sys.exit(f"chain_trees: no module {top}")
        self.modules = {name: Module(name, cells, ports, instances) for name, cells in instances.items()}
        self.top = top
        self.trees = trees
        self.roots = roots
        self.clock_cache = {}
        self.scan_mode = self.modules[top].buffered("scan_mode")

    def module_at(self, path):
        module = self.modules[self.top]
        for instance in path:
            module = self.modules[module.cells[instance][0]]
        return module

    def up(self, path, net):
        """The net outside a lower module's input port, in its parent."""
        return path[:-1], self.module_at(path[:-1]).connections[(path[-1], net)]

    def name_at(self, path, instance):
        return ".".join(plain(part) for part in path + (instance,))

    # The tree is the clock port at the partition. At the top it is the named trunk cell
    # nearest the root mux on the way back, or the mux itself for a flop right on it.
    def clock_tree(self, path, net):
        key = (path, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        named = None
        for _ in range(1000):
            module = self.module_at(path)
            driver = module.drivers.get(net)
            if driver is None:
                if net in module.inputs and path:
                    path, net = self.up(path, net)
                    continue
                tree = net if net in self.trees else f"no named tree: {'port' if net in module.inputs else 'net'} {net}"
                break
            instance, pin = driver
            master, pins = module.cells[instance]
            full = self.name_at(path, instance)
            if master in self.modules:
                tree = f"no named tree: clock from {full}.{pin}"
                break
            if full in self.trees:
                named = full
            if full in self.roots:
                tree = named or (full if full in self.trees else f"no named tree: root {full} with no trunk cell named")
                break
            if BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                tree = f"no named tree: clock from {full} ({master})"
                break
        else:
            tree = "no named tree: more than 1000 cells"
        self.clock_cache[key] = tree
        return tree

    def walk(self, chain):
        """The flops and latches of a chain from scan_in to scan_out, walked back from scan_out."""
        elements = []
        path = ()
        net = f"scan_out[{chain}]"
        for _ in range(1_000_000):
            module = self.module_at(path)
            driver = module.drivers.get(net)
            if driver is None:
                if net in module.inputs and path:
                    path, net = self.up(path, net)
                    continue
                if net != f"scan_in[{chain}]":
                    raise ChainFault(f"begins at {'port' if net in module.inputs else 'undriven net'} {net} "
                                     f"in {module.name}")
                elements.reverse()
                return elements
            instance, pin = driver
            master, pins = module.cells[instance]
            if master in self.modules:
                path = path + (instance,)
                net = pin
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            elif SCAN_FLOP.match(master) and pin == "QN":
                elements.append(Element("flop", path, instance, master, self.clock_tree(path, pins.get("CLK"))))
                net = pins.get("SI")
            elif LOCKUP_LATCH.match(master) and pin == "Q":
                elements.append(Element("latch", path, instance, master, self.clock_tree(path, pins.get("CLK"))))
                net = pins.get("D")
            elif SCAN_OUT_GATE.match(master) and not path:
                data = [net for input_pin, net in pins.items() if input_pin not in OUTPUT_PINS and net not in self.scan_mode]
                if len(data) != 1:
                    raise ChainFault(f"runs through {plain(instance)} ({master}), which is no scan_out gate")
                net = data[0]
            else:
                raise ChainFault(f"runs into {self.name_at(path, instance)} ({master}) at {pin}")
            if net is None:
                raise ChainFault(f"stops at an open pin of {self.name_at(path, instance)}")
        raise ChainFault("longer than a million cells")


def segment_label(design, path):
    return ".".join(plain(part) for part in path) if path else design.top


def analyse(design, elements, chain, port_latch_tree, faults):
    """Counts of one chain, whole and by segment, with its faults added to faults."""
    flops = [index for index, element in enumerate(elements) if element.kind == "flop"]
    whole = {"flops": Counter(), "changes": 0, "joins": 0, "tree latches": 0, "end latches": 0}
    segments = {}

    def segment(path):
        return segments.setdefault(path, {"flops": Counter(), "changes": 0, "tree latches": 0, "end latches": 0,
                                          "last": None})

    for index, element in enumerate(elements):
        if element.tree.startswith("no named tree"):
            faults.append(("clock on no named tree", f"chain {chain}: {element.kind} {element.name()} is on {element.tree}"))
        if element.kind == "flop":
            whole["flops"][element.tree] += 1
            segment(element.path)["flops"][element.tree] += 1
            segment(element.path)["last"] = index
            continue

        # latch: its clock against the cell before it
        before = elements[index - 1] if index else None
        if before is None:
            faults.append(("latch clock", f"chain {chain}: lockup latch {element.name()} has no flop before it"))
        elif before.kind == "flop" and element.tree != before.tree:
            faults.append(("latch clock", f"chain {chain}: lockup latch {element.name()} is clocked by {element.tree}, "
                                          f"the flop before it ({before.name()}) by {before.tree}"))
        elif before.kind == "latch" and (port_latch_tree is None or element.tree != port_latch_tree):
            faults.append(("latch clock", f"chain {chain}: lockup latch {element.name()} ({element.tree}) follows latch "
                                          f"{before.name()}" + (f", and only {port_latch_tree} may" if port_latch_tree else "")))
        previous = max((flop for flop in flops if flop < index), default=None)
        following = min((flop for flop in flops if flop > index), default=None)
        inside = (previous is not None and following is not None
                  and elements[previous].path == element.path == elements[following].path)
        kind = "tree latches" if inside else "end latches"
        whole[kind] += 1
        owner = element.path if inside or previous is None else elements[previous].path
        segment(owner)[kind] += 1

    # changes of tree between neighbouring flops
    for first, second in zip(flops, flops[1:]):
        one, other = elements[first], elements[second]
        if one.tree == other.tree:
            continue
        if one.path == other.path:
            whole["changes"] += 1
            segment(one.path)["changes"] += 1
        else:
            whole["joins"] += 1
        if not any(element.kind == "latch" for element in elements[first + 1:second]):
            faults.append(("change of tree without a latch", f"chain {chain}: {one.name()} ({one.tree}) to "
                                                             f"{other.name()} ({other.tree})"))

    # every segment ends on a latch, never on a synchronizer's first stage
    for path, counts in segments.items():
        last = counts["last"]
        if last is None:
            continue
        if last + 1 >= len(elements) or elements[last + 1].kind != "latch":
            faults.append(("segment end", f"chain {chain}: segment {segment_label(design, path)} ends on "
                                          f"{elements[last].name()} without a lockup latch"))
        if SYNCHRONIZER_FIRST.search(elements[last].instance):
            faults.append(("segment end", f"chain {chain}: segment {segment_label(design, path)} ends on a "
                                          f"synchronizer's first stage, {elements[last].name()}"))
    return whole, segments


def count_flops(design, module_name, spare_names, counts):
    for instance, (master, _) in design.modules[module_name].cells.items():
        if master in design.modules:
            count_flops(design, master, spare_names, counts)
        elif SCAN_FLOP.match(master):
            counts["spare" if plain(instance) in spare_names.get(module_name, ()) else "scan"] += 1


def table(rows, heads):
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(len(heads))]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(heads, widths))]
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--tree", action="append", required=True, metavar="NAME=LABEL",
                        help="a clock tree in filling order: a clock port, or at the top the trunk's first cell")
    parser.add_argument("--root", action="append", default=[], help="a root mux, where a trace stops")
    parser.add_argument("--port-latch-tree", help="the tree of the latches that follow a lower module's scan_out")
    parser.add_argument("--spares", action="append", default=[], metavar="MODULE=LIST")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--spread", type=int, default=2, help="most flops between a segment's longest and shortest chain")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    report = Path(options.report)
    report.unlink(missing_ok=True)
    labels = dict(tree.split("=", 1) if "=" in tree else (tree, tree) for tree in options.tree)
    design = Design(options.top, options.netlist, list(labels), set(options.root))
    spare_names = {module: names for module, (names, _) in read_spares(options.spares).items()}
    faults = []

    # walk and count every chain
    results = {}
    for chain in range(options.chains):
        try:
            elements = design.walk(chain)
        except ChainFault as fault:
            faults.append(("chain walk", f"chain {chain}: {fault}"))
            continue
        for element in elements:
            if element.kind == "flop" and plain(element.instance) in spare_names.get(design.module_at(element.path).name, ()):
                faults.append(("spare flop on a chain", f"chain {chain}: {element.name()}"))
        results[chain] = analyse(design, elements, chain, options.port_latch_tree, faults)

    counts = Counter()
    count_flops(design, options.top, spare_names, counts)
    on_chains = sum(sum(whole["flops"].values()) for whole, _ in results.values())
    if len(results) == options.chains and on_chains != counts["scan"]:
        faults.append(("flops off the chains", f"{on_chains} flops on the chains, but {counts['scan']} scan flops "
                                                 f"besides the spares"))

    lines = [f"{options.top}: {options.chains} chains, {on_chains} scan flops on them, {counts['scan']} in the netlist "
             f"besides {counts['spare']} spare flops",
             "trees in filling order: " + ", ".join(f"{label} ({name})" if label != name else name
                                                     for name, label in labels.items()), ""]
    tree_heads = list(labels.values())

    # one table for each segment group, in chain order
    groups = []
    for whole, segments in results.values():
        groups += [path for path in segments if path not in groups]
    budget = 0
    total_changes = 0
    for path in groups:
        rows = []
        lengths = []
        changes = 0
        trees = set()
        for chain, (whole, segments) in results.items():
            counts_here = segments.get(path)
            if counts_here is None:
                faults.append(("segment missing", f"chain {chain}: no segment in {segment_label(design, path)}"))
                continue
            length = sum(counts_here["flops"].values())
            lengths.append(length)
            changes += counts_here["changes"]
            trees.update(tree for tree, count in counts_here["flops"].items() if count)
            rows.append([chain, length] + [counts_here["flops"][tree] for tree in labels]
                        + [counts_here["changes"], counts_here["tree latches"], counts_here["end latches"]])
        allowed = max(len(trees) - 1, 0)
        budget += allowed
        total_changes += changes
        lines.append(f"segment {segment_label(design, path)}")
        lines += table(rows, ["chain", "flops"] + tree_heads + ["changes", "tree latches", "end latches"])
        spread = max(lengths) - min(lengths) if lengths else 0
        lines.append(f"{len(trees)} trees with flops, {changes} changes of tree (at most {allowed}), "
                     f"lengths {min(lengths, default=0)} to {max(lengths, default=0)} "
                     f"(spread {spread}, at most {options.spread})")
        lines.append("")
        if changes > allowed:
            faults.append(("too many changes of tree", f"segment {segment_label(design, path)}: {changes} changes, "
                                                       f"where its {len(trees)} trees need at most {allowed}"))
        if spread > options.spread:
            faults.append(("chain lengths", f"segment {segment_label(design, path)}: {min(lengths)} to "
                                            f"{max(lengths)} flops, more than {options.spread} apart"))

    # whole chains across the segments
    if len(groups) > 1:
        rows = [[chain, sum(whole["flops"].values())] + [whole["flops"][tree] for tree in labels]
                + [whole["changes"], whole["joins"], whole["tree latches"], whole["end latches"]]
                for chain, (whole, _) in results.items()]
        lines.append("whole chains, scan_in to scan_out")
        lines += table(rows, ["chain", "flops"] + tree_heads + ["changes", "at joins", "tree latches", "end latches"])
        lines.append("")
    lines.append(f"changes of tree inside segments: {total_changes}, at most {budget} over {len(groups)} segment groups")

    # faults by kind, the first few of each
    kinds = Counter(kind for kind, _ in faults)
    for kind, count in kinds.items():
        lines.append(f"fault: {kind}: {count}")
        lines += [f"fault: {kind}: {text}" for text in [text for other, text in faults if other == kind][:FAULTS_SHOWN]]
    verdict = "SCAN CHAINS PASS" if not faults else f"SCAN CHAINS FAIL: {len(faults)} faults"
    lines.append(verdict)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
