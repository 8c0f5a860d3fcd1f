#!/usr/bin/env python3
"""Write the manifest of the hand-off views: checksum, size and use of each.

Every level must have its full set of views, and a file that the manifest
cannot name stops it, so that nothing leaves unlisted.
"""

import argparse
import hashlib
import os
import sys

CORNERS = {
    "slow": "slow corner (1.08 V, 125 C)",
    "typ": "typical corner (1.20 V, 25 C)",
    "fast": "fast corner (1.32 V, -40 C)",
}
EXTRACTION = {
    "slow": "the nominal extraction scaled up by the spread of the RC corners",
    "typ": "the nominal extraction",
    "fast": "the nominal extraction scaled down by the spread of the RC corners",
}
MODES = {
    "func": "functional mode",
    "shift": "scan shift mode",
    "mbist": "memory BIST mode",
}


def expected(level, layout, supplies):
    views = {
        f"{level}.gds": f"layout, {layout}",
        f"{level}.lef": f"abstract with signal pins, obstructions and {supplies}",
        f"{level}.v": "routed netlist",
        f"{level}_pg.v": "routed netlist with supply pins",
    }
    for corner, text in CORNERS.items():
        views[f"{level}_{corner}.lib"] = f"Liberty timing model at the {text}"
        views[f"{level}_{corner}.spef"] = f"parasitics of the routed layout at the {text}, {EXTRACTION[corner]}"
    for mode, text in MODES.items():
        views[f"{level}_{mode}.sdc"] = f"constraints of the {text}, resolved on the routed layout"
    return views


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    views = {}
    for level, layout, supplies in [
        (args.part, "the partition alone", "supply pins on its TopMetal1 straps"),
        (args.top, "with the partition's layout merged into its four places",
         "supply pins at the five tap landings of each rail"),
    ]:
        for name, text in expected(level, layout, supplies).items():
            views[f"{level}/{name}"] = text

    found = set()
    for level in (args.part, args.top):
        folder = os.path.join(args.folder, level)
        if not os.path.isdir(folder):
            sys.exit(f"handoff_manifest: no folder {folder}")
        for name in os.listdir(folder):
            found.add(f"{level}/{name}")
    missing = sorted(set(views) - found)
    unknown = sorted(found - set(views))
    if missing:
        sys.exit(f"handoff_manifest: {len(missing)} views missing, for example {', '.join(missing[:4])}")
    if unknown:
        sys.exit(f"handoff_manifest: {len(unknown)} files of no known use, for example {', '.join(unknown[:4])}")

    lines = [f"# hand-off views of {args.top} and {args.part}, built from commit {args.commit}",
             "# sha256, bytes, file, use"]
    for name in sorted(views):
        path = os.path.join(args.folder, name)
        if os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: {name} is empty")
        lines.append(f"{digest(path)}  {os.path.getsize(path):>10}  {name:<28}  {views[name]}")
    with open(args.output, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(views)} views listed in {args.output}")


main()
