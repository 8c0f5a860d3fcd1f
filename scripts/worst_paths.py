#!/usr/bin/env python3
"""List the worst setup and hold paths of a sign-off run's timing reports."""

import argparse
import glob
import os
import re
import sys


def read_paths(path):
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            paths.append((float(slack[1]), start[1], end[1], group[1] if group else "-"))
        elif start or end or slack:
            sys.exit(f"worst_paths: a path in {path} does not parse")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the run's folder, holding timing/MODE/CORNER/")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    for kind in ("setup", "hold"):
        reports = sorted(glob.glob(os.path.join(args.run, "timing", "*", "*", f"{kind}.rpt")))
        if not reports:
            sys.exit(f"worst_paths: no {kind}.rpt under {args.run}/timing")
        found = []
        for report in reports:
            mode, corner = report.split(os.sep)[-3:-1]
            found += [(slack, mode, corner, start, end, group) for slack, start, end, group in read_paths(report)]
        if not found:
            sys.exit(f"worst_paths: no {kind} paths under {args.run}/timing")
        found.sort()
        worst = {}
        for slack, mode, corner, start, end, group in found:
            entry = worst.setdefault((start, end), [slack, corner, group, []])
            if mode not in entry[3]:
                entry[3].append(mode)
        print(f"{kind}: {len(reports)} reports, {len(found)} paths, {len(worst)} distinct")
        for (start, end), (slack, corner, group, modes) in list(worst.items())[:args.count]:
            print(f"  {slack:+.3f}  {corner.split('_')[0]:4} {','.join(modes):17} {group:12} {start} -> {end}")


main()
