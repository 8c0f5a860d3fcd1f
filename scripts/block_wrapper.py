#!/usr/bin/env python3
"""Write a one-instance wrapper around a block, with the block's own ports.

The ports are taken from the block's module in a netlist, so that a timing
model or an abstract can be read back as an instance in a design of its own.
"""

import argparse
import re
import sys


def ports(netlist, module):
    declarations = []
    inside = False
    with open(netlist) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["module", module] or (words[:1] == ["module"] and words[1].startswith(module + "(")):
                inside = True
            elif inside and words[:1] == ["endmodule"]:
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
                if match:
                    declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not declarations:
        sys.exit(f"block_wrapper: no ports of module {module} in {netlist}")
    return declarations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--block", required=True)
    parser.add_argument("--name", required=True, help="name of the wrapper module")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    declarations = ports(args.netlist, args.block)
    names = [name for _, _, name in declarations]
    lines = [f"module {args.name} ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {args.block} u_{args.block} (\n    {connections});")
    lines.append("endmodule")
    with open(args.output, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")
    print(f"block_wrapper: {args.name} holds {args.block} with {len(names)} ports")


main()
