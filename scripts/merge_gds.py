"""Stream a routed DEF to GDS and fill its cells from their own GDS files.

Every cell that the DEF places must come from one of the GDS files, or the
merge stops, so that no abstract reaches the output in place of a layout.
"""

import sys

import pya


# KLayout turns sys.exit with a message into a silent exit with status 0,
# so a failure prints its reason and exits with a number.
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    raise SystemExit(1)


def option(name):
    value = globals().get(name)
    if value is None:
        fail(f"-rd {name}=... is required")
    return value


def main():
    def_file = option("def")
    out_file = option("out")
    lef_files = option("lefs").split()
    gds_files = option("gds").split()
    map_file = option("map")
    top_name = option("top")

    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.map_file = map_file
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_fills = True
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_via_geometry = True
    config.macro_resolution_mode = 2

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {def_file}")

    # cells that the DEF places, as ghost cells or LEF abstracts
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_"):
            placed.add(cell.name)

    # The DEF leaves each placed cell as a ghost cell, which the first GDS
    # file that holds a cell of that name fills. Later copies of the same
    # cell, such as the standard cells inside a partition's GDS, are skipped.
    found = set()
    for gds_file in gds_files:
        merge_options = pya.LoadLayoutOptions()
        merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(gds_file, merge_options)
    for name in placed:
        cell = layout.cell(name)
        if not cell.is_ghost_cell() and not cell.bbox().empty():
            found.add(name)

    missing = sorted(placed - found)
    if missing:
        fail(f"no GDS for {len(missing)} placed cells, for example {', '.join(missing[:5])}")

    # other top cells that the libraries brought along
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # GDS carries the time of writing unless told not to, and a released
    # layout's digest must come out the same whenever it is streamed again.
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out_file, options)
    print(f"merge_gds: {len(found)} placed cells from {len(gds_files)} files into {out_file}")


main()
