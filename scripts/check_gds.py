#!/usr/bin/env python3
"""Check that a hand-off GDS holds one design, its outline and its blocks.

A merged top must place the block the stated number of times, and every
cell under the block must hold the same shapes and instances as in the
block's own GDS, so that no empty or abstract cell stands in for it.
"""

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"check_gds: {message}", file=sys.stderr)
    raise SystemExit(1)


def lef_size(path, name):
    macro = None
    with open(path) as lef:
        for line in lef:
            fields = line.replace(";", " ").split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro == name:
                return float(fields[1]), float(fields[3])
    fail(f"no SIZE of {name} in {path}")


def subtree(layout, cell):
    return [cell.cell_index()] + list(cell.called_cells())


def contents(layout, index):
    cell = layout.cell(index)
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    return shapes, cell.child_instances()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="abstract whose SIZE the outline must fit")
    parser.add_argument("--block", help="name of a block that the top places")
    parser.add_argument("--block-gds", help="the block's own GDS")
    parser.add_argument("--count", type=int, help="instances of the block in the top")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has the top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)

    width, height = lef_size(args.lef, args.top)
    box = top.dbbox()
    if box.left < -1e-6 or box.bottom < -1e-6 or box.right > width + 1e-6 or box.top > height + 1e-6:
        fail(f"{args.top} spans {box}, outside its outline of {width} x {height} um")
    print(f"{args.top}: {box.width():.2f} x {box.height():.2f} um within {width} x {height} um")

    if not args.block:
        return
    block = layout.cell(args.block)
    if block is None:
        fail(f"{args.top} holds no cell {args.block}")
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == block.cell_index())
    if placed != args.count:
        fail(f"{args.top} places {args.block} {placed} times, not {args.count}")

    own = db.Layout()
    own.read(args.block_gds)
    own_block = own.cell(args.block)
    if own_block is None:
        fail(f"{args.block_gds} holds no cell {args.block}")
    cells = 0
    for index in subtree(own, own_block):
        name = own.cell(index).name
        merged = layout.cell(name)
        if merged is None:
            fail(f"cell {name} of {args.block} is missing from {args.gds}")
        if contents(layout, merged.cell_index()) != contents(own, index):
            fail(f"cell {name} differs between {args.gds} and {args.block_gds}")
        cells += 1
    print(f"{args.block}: placed {placed} times, {cells} cells equal to {args.block_gds}")


main()
