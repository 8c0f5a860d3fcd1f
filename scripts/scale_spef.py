#!/usr/bin/env python3
"""Scale the capacitance of a SPEF file by one factor.

The kit's extraction rules are nominal only, so the slow and fast corners'
parasitics are the nominal ones with the capacitance scaled by the spread
that sign-off assumes (1.12 and 0.88) and the resistance kept.
"""

import argparse
import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    section = None
    nets = 0
    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            fields = line.split()
            if not fields:
                target.write(line)
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"scale_spef: unexpected net line: {line.strip()}")
                fields[2] = scale(fields[2], args.factor)
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword in ("*CAP", "*RES"):
                section = keyword
            elif keyword.startswith("*"):
                section = None if keyword in ("*END", "*CONN") else section
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    sys.exit(f"scale_spef: unexpected {section} line: {line.strip()}")
                fields[-1] = scale(fields[-1], args.factor)
                line = " ".join(fields) + "\n"
            elif section == "*RES" and len(fields) != 4:
                sys.exit(f"scale_spef: unexpected {section} line: {line.strip()}")
            target.write(line)
    if not nets:
        sys.exit(f"scale_spef: no nets in {args.input}")
    print(f"scale_spef: capacitance of {nets} nets scaled by {args.factor} into {args.output}")


main()
