#!/usr/bin/env python3
"""Copy a flat netlist for an equivalence check against the RTL, with scan taken off."""

import argparse
import re
import sys


def module_header(text, top):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equivalence_netlist: no module {top}")
    return header


def remove_port(text, top, port):
    header = module_header(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equivalence_netlist: {top} has no port {port}")
    names.remove(port)
    ports = ",\n    ".join(names)
    text = text[:header.start()] + f"module {top} ({ports});" + text[header.end():]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equivalence_netlist: {port} is not declared as an output of {top}")
    return text


def tie_pin(text, master, pin):
    instance = re.compile(r"^\s*" + re.escape(master) + r"\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", re.S)
    pieces = []
    start = 0
    tied = 0
    for match in instance.finditer(text):
        body = match.group(2)
        found = connection.search(body)
        if not found:
            sys.exit(f"equivalence_netlist: {match.group(1)} has no connection to {pin}")
        nets = found.group(1).strip()
        if nets.startswith("{"):
            width = len(nets.strip("{}").split(","))
        elif re.fullmatch(r"\S+\[\d+\]", nets):
            width = 1
        else:
            sys.exit(f"equivalence_netlist: width of {match.group(1)}.{pin} not known from '{nets}'")
        body = body[:found.start()] + f".{pin}({{{width}{{1'b0}}}})" + body[found.end():]
        pieces.append(text[start:match.start(2)])
        pieces.append(body)
        start = match.end(2)
        tied += 1
    if tied == 0:
        sys.exit(f"equivalence_netlist: no instance of {master}")
    pieces.append(text[start:])
    return "".join(pieces), tied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT",
                        help="output port made an inner wire")
    parser.add_argument("--tie-low", action="append", default=[], metavar="MASTER.PIN",
                        help="input pin of every instance of a black box, tied to 0")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    for port in args.remove_port:
        text = remove_port(text, args.top, port)
        print(f"{args.output}: port {port} made an inner wire")

    for item in args.tie_low:
        master, pin = item.rsplit(".", 1)
        text, tied = tie_pin(text, master, pin)
        print(f"{args.output}: {pin} tied low on {tied} instances of {master}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
