#!/usr/bin/env python3
"""Count a placed level's complete spare clusters and measure how far the
farthest logic cell lies from one."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

from check_floorplan import Design, read_lef_sizes, tcl_list

NAME = re.compile(r"spare_c(\d+)_(\S+)")


def cluster_cells(path):
    """Cell names and masters of one cluster, as the flow creates them."""
    script = f"source {{{path}}}\nputs [join [spare_cell_names] \\x1f]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"check_spares: {path} does not load: {result.stderr.strip()}")
    words = result.stdout.rstrip("\n").split("\x1f")
    if len(words) % 3:
        raise SystemExit(f"check_spares: {path} gives an odd cell list")
    return {words[index]: words[index + 1] for index in range(0, len(words), 3)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", default="flow/spares.tcl", help="the flow's cluster definition")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest Manhattan distance in um from a logic cell to a complete cluster")
    parser.add_argument("--clusters", type=int, required=True, help="fewest complete clusters")
    args = parser.parse_args()
    for path in (args.def_file, args.spares):
        if not os.path.isfile(path):
            raise SystemExit(f"check_spares: no file {path}")

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sizes, _ = read_lef_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")])
    wanted = cluster_cells(args.spares)
    design = Design(args.def_file)

    # clusters
    found = defaultdict(dict)
    logic = []
    for name, (master, location) in design.components.items():
        match = NAME.fullmatch(name.replace("\\", ""))
        if match:
            found[int(match[1])][match[2]] = (master, location)
        elif master in sizes and not master.startswith("sg13g2_fill") and location:
            logic.append(design.box(name, sizes))
    complete, broken = {}, []
    for cluster, cells in sorted(found.items()):
        same = {cell: master for cell, (master, _) in cells.items()} == wanted
        placed = all(location for _, location in cells.values())
        if same and placed:
            boxes = [design.box(f"spare_c{cluster:02d}_{cell}", sizes) for cell in cells]
            complete[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                 (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        else:
            broken.append(f"c{cluster:02d}")
    if not logic:
        raise SystemExit(f"check_spares: no placed logic cell in {args.def_file}")

    # reach
    worst, where = 0.0, None
    for box in logic:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in complete.values()), default=float("inf"))
        if nearest > worst:
            worst, where = nearest, (x, y)
    spare_count = sum(len(cells) for cells in found.values())
    print(f"spares: {len(complete)} complete clusters of {len(wanted)} cells, {spare_count} spare cells, "
          f"{len(broken)} incomplete {' '.join(broken[:5])}")
    print(f"spares: farthest logic cell {worst:.1f} um from a complete cluster"
          + (f", at ({where[0]:.1f}, {where[1]:.1f})" if where else ""))
    ok = not broken and len(complete) >= args.clusters and worst <= args.reach
    print(f"SPARES {'PASS' if ok else 'FAIL'}: {len(complete)} clusters (at least {args.clusters}), "
          f"reach {worst:.1f} um (at most {args.reach:g})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
