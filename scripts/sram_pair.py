"""Write a layout of two SRAMs back to back, as the partition's floorplan
stands them, for the macro-edge check's self-test.

The lower SRAM stands unturned, the upper one mirrored about the east-west
axis above it, the given gap apart. The SRAM's layout is read from the
kit's own GDS when the test runs; none of it is kept in the project.

Run with KLayout:
  klayout -b -r scripts/sram_pair.py -rd sram=KIT_GDS -rd cell=NAME \
    -rd gap=UM -rd out=FILE
"""

import pya


def option(name):
    value = globals().get(name)
    if value is None:
        print(f"sram_pair: -rd {name}=... is required")
        raise SystemExit(1)
    return value


def main():
    layout = pya.Layout()
    layout.read(option("sram"))
    sram = layout.cell(option("cell"))
    if sram is None:
        print(f"sram_pair: {option('sram')} has no cell {option('cell')}")
        raise SystemExit(1)
    gap = float(option("gap"))
    box = sram.dbbox()
    top = layout.create_cell("SRAM_PAIR")
    lower = pya.DTrans(pya.DVector(0, -box.bottom))
    # Mirrored about the x axis, the SRAM's top edge comes to its bottom.
    upper = pya.DTrans(pya.DTrans.M0, pya.DVector(0, box.height() + gap + box.top))
    for trans in (lower, upper):
        top.insert(pya.DCellInstArray(sram.cell_index(), trans))
    options = pya.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(option("out"), options)
    print(f"sram_pair: {sram.name} twice, {gap:g} um apart, in {option('out')}")


main()
