#!/usr/bin/env python3
"""Write a netlist that holds one instance of a module, every port led out under its own name."""

import argparse
import re
import sys


def module_ports(path, module):
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
            if found:
                ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif ports and re.match(r"\s*(wire|assign|\w+\s+\S+\s*\()", line):
                break
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("wrapper")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.module)
    if not ports:
        sys.exit(f"model_wrapper: no ports of module {args.module} in {args.netlist}")
    names = [name for _, _, name in ports]
    with open(args.output, "w") as out:
        out.write(f"module {args.wrapper} ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {args.module} u_block (\n    {connections});\nendmodule\n")
    print(f"{args.output}: {len(ports)} ports of {args.module}")


if __name__ == "__main__":
    main()
