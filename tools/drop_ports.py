#!/usr/bin/env python3
"""Copy a gate netlist with some output ports of its top turned into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST TOP OUTPUT PORT..")
    netlist, top, output, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(netlist).read()
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {top} in {netlist}")
    names = [name.strip() for name in header[1].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {', '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports.py: no single output declaration of {port} in {top}")
    start = header.start()
    text = f"{text[:start]}module {top}({kept});{body}{text[body_end:]}"
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
