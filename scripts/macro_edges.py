"""Run the kit's own rule decks on the bands along every macro's edges.

The sign-off's rule check takes the kit's SRAMs as black boxes, so the
shapes inside a macro are never held against those of a neighbour across
its edge (two SRAMs placed back to back merge their wells), and at the top
it did not report them inside the partitions either. This check cuts a band
from the final GDS along each edge of each macro, searching the hierarchy
down to the first macro on each branch, lays the bands side by side in one
flat layout, and runs the kit's main deck (ihp-sg13g2.drc) and its extra
rules (sg13g2_maximal.drc) on it in full. A marker counts if it lies wholly
inside its band shrunk by the margin. One that reaches the margin may come
from the cut itself, and one that lies wholly inside a macro, half a micron
or more from its edge, comes from the macro's own shapes: both are counted
by rule and reported as left out. Each marker is reported once, at its
place in the level's own coordinates.

Run with KLayout:
  klayout -b -r scripts/macro_edges.py -rd gds=FILE -rd top=CELL \
    -rd macros=REGEX -rd out=DIR [-rd band=4] [-rd margin=1] [-rd threads=4]

It prints MACRO EDGES PASS or MACRO EDGES FAIL, and exits with 1 on a marker,
on a macro pattern that matches nothing, and on a deck that does not finish
or leaves no readable report.
"""

import os
import re
import subprocess
import sys

import pya

DECKS = (
    ("main", "ihp-sg13g2.drc"),
    ("extra", "rule_decks/sg13g2_maximal.drc"),
)
# Bands stand this far apart in the collage, wider than any rule's reach
# between two shapes in the decks that run here.
SPACING = 30.0
# A marker that lies wholly inside one macro, at least this far from its
# edge, comes from the macro's own shapes, which the macro's own level (or,
# for the kit's SRAMs, the kit) answers for.
DEPTH = 0.5


def fail(message):
    print(f"MACRO EDGES FAIL: {message}")
    sys.stdout.flush()
    raise SystemExit(1)


def option(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        fail(f"-rd {name}=... is required")
    return value


def macro_boxes(layout, top, pattern):
    """Every placed macro whose cell name matches the pattern, at any depth,
    with its box in the top's coordinates. The search stops at a macro."""
    inside = {}

    def within(cell):
        if cell.cell_index() not in inside:
            found = []
            for instance in cell.each_inst():
                child = layout.cell(instance.cell_index)
                if pattern.fullmatch(child.name):
                    boxes = [(child.name, child.dbbox())]
                elif child.child_cells() == 0:
                    continue
                else:
                    boxes = within(child)
                for trans in instance.cell_inst.each_cplx_trans():
                    placed = trans.to_itrans(layout.dbu)
                    found += [(name, box.transformed(placed)) for name, box in boxes]
            inside[cell.cell_index()] = found
        return inside[cell.cell_index()]

    return within(top)


def bands(box, band):
    """The four bands along the edges of a box, each reaching past its corners."""
    left, bottom, right, top = box.left, box.bottom, box.right, box.top
    return [
        ("south", pya.DBox(left - band, bottom - band, right + band, bottom + band)),
        ("north", pya.DBox(left - band, top - band, right + band, top + band)),
        ("west", pya.DBox(left - band, bottom - band, left + band, top + band)),
        ("east", pya.DBox(right - band, bottom - band, right + band, top + band)),
    ]


def marker_box(item):
    for value in item.each_value():
        if value.is_box():
            return value.box()
        if value.is_edge_pair():
            return value.edge_pair().bbox()
        if value.is_polygon():
            return value.polygon().bbox()
        if value.is_edge():
            return value.edge().bbox()
        if value.is_path():
            return value.path().bbox()
    return None


def main():
    gds = option("gds")
    top_name = option("top")
    pattern = re.compile(option("macros"))
    out = os.path.abspath(option("out"))
    band = float(option("band", "4"))
    margin = float(option("margin", "1"))
    threads = int(option("threads", "4"))
    decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
    os.makedirs(out, exist_ok=True)

    layout = pya.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    macros = macro_boxes(layout, top, pattern)
    if not macros:
        fail(f"no macro in {top_name} matches {pattern.pattern}")

    windows = []
    for name, box in macros:
        for side, window in bands(box, band):
            windows.append((name, box, side, window))

    # The collage: each band cut out of the level and placed in a column,
    # SPACING apart, with the band's own origin kept for the way back.
    collage = layout.create_cell("MACRO_EDGES")
    y = 0.0
    placed = []
    for name, box, side, window in windows:
        clip = layout.clip(top.cell_index(), window)
        offset = pya.DVector(-window.left, y - window.bottom)
        collage.insert(pya.DCellInstArray(clip, pya.DTrans(offset)))
        placed.append((name, box, side, window, offset))
        y += window.height() + SPACING
    # Flat, so that every marker comes in the collage's own coordinates.
    collage.flatten(-1, True)
    collage_file = os.path.join(out, "macro_edges.gds")
    options = pya.SaveLayoutOptions()
    options.select_cell(collage.cell_index())
    layout.write(collage_file, options)
    print(f"macro edges: {len(macros)} macros, {len(windows)} bands of {2 * band:g} um, margin {margin:g} um, "
          f"in {collage_file}")
    for name, box in macros:
        print(f"  {name} at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    sys.stdout.flush()

    found = {}
    left_out = {}
    inside = {}
    for label, deck in DECKS:
        report = os.path.join(out, f"{label}.lyrdb")
        log = os.path.join(out, f"{label}.log")
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", os.path.join(decks, deck), "-rd", f"input={collage_file}",
                   "-rd", "topcell=MACRO_EDGES", "-rd", f"report={report}", "-rd", f"threads={threads}"]
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        if status != 0:
            fail(f"the {label} deck ended with status {status}, see {log}")
        if not os.path.exists(report):
            fail(f"the {label} deck wrote no report, see {log}")
        database = pya.ReportDatabase("")
        database.load(report)
        count = 0
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            if database.cell_by_id(item.cell_id()).name() != "MACRO_EDGES":
                fail(f"a marker of {rule} in {report} stands in a cell other than the collage")
            geometry = marker_box(item)
            if geometry is None:
                fail(f"a marker of {rule} in {report} has no shape that this check reads")
            count += 1
            for name, box, side, window, offset in placed:
                shifted = geometry.moved(-offset)
                reach = window.enlarged(0.005, 0.005)
                if reach.contains(shifted.p1) and reach.contains(shifted.p2):
                    break
            else:
                fail(f"a marker of {rule} at {geometry} lies in no band")
            inner = window.enlarged(-margin, -margin)
            key = (rule, round(shifted.left, 3), round(shifted.bottom, 3), round(shifted.right, 3),
                   round(shifted.top, 3))
            if not (inner.contains(shifted.p1) and inner.contains(shifted.p2)):
                left_out.setdefault(key, (label, name, side))
            elif any(box.enlarged(-DEPTH, -DEPTH).contains(shifted.p1) and box.enlarged(-DEPTH, -DEPTH).contains(shifted.p2)
                     for _, box in macros):
                inside.setdefault(key, (label, name, side))
            else:
                found.setdefault(key, (label, name, side))
        print(f"{label} deck: {count} markers in {report}")

    # A marker left out in one band may lie inside another's inner part.
    for key in list(left_out):
        if key in found or key in inside:
            del left_out[key]
    for key in list(inside):
        if key in found:
            del inside[key]
    rules = {}
    for key, (label, name, side) in sorted(found.items()):
        rules.setdefault((label, key[0]), []).append((key[1:], name, side))
    for (label, rule), places in sorted(rules.items()):
        print(f"{label} {rule}: {len(places)} markers, such as")
        for (left, bottom, right, top), name, side in places[:3]:
            print(f"  ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) on the {side} edge of {name}")
    print(f"note: {len(left_out)} markers reach the margin of their band and are left out, "
          f"as the cut may make them")
    own = {}
    for key, (label, name, side) in inside.items():
        own.setdefault((label, key[0]), []).append((key[1:], name))
    for (label, rule), places in sorted(own.items()):
        (left, bottom, right, top), name = places[0]
        print(f"note: {label} {rule}: {len(places)} markers lie wholly inside a macro, {DEPTH:g} um or more "
              f"from its edge, and are left out as the macro's own, such as ({left:.3f}, {bottom:.3f}) "
              f"to ({right:.3f}, {top:.3f}) in {name}")
    if found:
        print(f"MACRO EDGES FAIL: {len(found)} markers of {len(rules)} rules along {len(macros)} macros")
        sys.stdout.flush()
        raise SystemExit(1)
    print(f"MACRO EDGES PASS: no marker along {len(macros)} macros, both decks")


main()
