#!/usr/bin/env python3
"""Hold a placed level and its layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def tcl_list(text):
    """Split one Tcl list into its words, keeping braced words whole."""
    words, depth, word, quoted = [], 0, "", False
    for char in text:
        if depth == 0 and not quoted and char.isspace():
            if word:
                words.append(word)
                word = ""
            continue
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                continue
        elif char == '"' and depth == 0:
            quoted = not quoted
            continue
        word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive "
              "tcl_version tcl_patchLevel tcl_library tcl_pkgPath tcl_platform auto_path "
              "errorInfo errorCode}} continue\n"
              "  puts \"$name\\x1f[string map {\\n { }} [set ::$name]]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"check_floorplan: settings {path} do not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\x1f")
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size[1]), float(size[2]))
            pins[name] = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body)
                if rect:
                    pins[name][pin] = tuple(float(value) for value in rect.groups())
    return sizes, pins


def section_of(text, name, path):
    """Return a DEF section's body, failing unless it holds the count it declares."""
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_floorplan: no {name} section in {path}")
    return int(match[1]), match[2]


def require(found, declared, what, path):
    if found != declared:
        raise SystemExit(f"check_floorplan: {path} declares {declared} {what} and {found} were read")


def read_netlist(path, sizes):
    """Count the synthesized netlist's instances by master."""
    counts = defaultdict(int)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match[1] not in keywords:
            counts[match[1]] += 1
    if not counts:
        raise SystemExit(f"check_floorplan: no instances read from {path}")
    unknown = sorted(master for master in counts if master not in sizes)
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF for {', '.join(unknown[:5])} in {path}")
    return counts


class Design:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise SystemExit(f"check_floorplan: no units or die area in {path}")
        self.dbu = float(units[1])
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.components = {}
        declared, section = section_of(text, "COMPONENTS", path)
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place[2]) / self.dbu, int(place[3]) / self.dbu, place[4], place[1])
            self.components[name] = (master, location)
        require(len(self.components), declared, "components", path)
        self.pins = {}
        declared, section = section_of(text, "PINS", path)
        for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
            name = block.split()[0]
            net = re.search(r"\+ NET (\S+)", block)
            if not net:
                raise SystemExit(f"check_floorplan: pin {name} in {path} has no net")
            net = net[1]
            layers = re.findall(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            location = (int(place[1]) / self.dbu, int(place[2]) / self.dbu) if place else None
            self.pins[name] = (net, layers, location, "+ SPECIAL" in block)
        require(len(self.pins), declared, "pins", path)
        self.nets = {}
        declared, section = section_of(text, "NETS", path)
        for match in re.finditer(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", section):
            name, body = match.groups()
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        require(len(self.nets), declared, "nets", path)
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section))

    def box(self, name, sizes):
        master, (x, y, orient, _) = self.components[name]
        width, height = sizes[master]
        if ORIENT[orient] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (x, y, x + width, y + height)


def union_area(boxes):
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, low, high = 0.0, None, None
        for bottom, top in spans:
            if high is None or bottom > high:
                if high is not None:
                    covered += high - low
                low, high = bottom, top
            else:
                high = max(high, top)
        if high is not None:
            covered += high - low
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Check:
    """A miss whose key (floorplan_ and the item's name, spaces as
    underscores) stands in the pending list is printed as listed and does
    not fail the check."""

    def __init__(self, level, pending=()):
        self.misses = 0
        self.level = level
        self.pending = set(pending)

    def report(self, name, ok, detail):
        key = f"floorplan_{self.level}_{name.replace(' ', '_')}"
        if not ok and key in self.pending:
            print(f"LISTED  {name}: {detail} (signoff/pending: {key})")
            return
        print(f"{'pass' if ok else 'MISS'}  {name}: {detail}")
        if not ok:
            self.misses += 1


def read_pending(path):
    keys = []
    with open(path) as file:
        for line in file:
            if line.strip():
                keys.append(line.split()[0])
    return keys


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def expand_groups(groups, pins):
    """Give each group's pins in order. A name stands for a port or a whole bus,
    a pattern with a wildcard for every pin it matches, and a pin joins only the
    first group that names it."""
    ordered, taken = [], set()
    for group in groups:
        names = []
        for base in tcl_list(group):
            if "*" in base:
                bits = [pin for pin in pins if fnmatch.fnmatchcase(pin, base)]
            else:
                bits = [pin for pin in pins if pin == base or re.fullmatch(re.escape(base) + r"\[\d+\]", pin)]
            for bit in bits:
                if bit not in taken:
                    taken.add(bit)
                    names.append(bit)
        ordered.append(names)
    return ordered


def pin_side(location, die):
    x, y = location
    sides = {"west": abs(x - die[0]), "east": abs(x - die[2]),
             "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(sides, key=sides.get)


def trace_chains(design, sync_pattern, ports):
    """Follow each chain from scan_in through SCD pins and buffers to scan_out."""
    loads = defaultdict(list)
    driver_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            driver_net[(inst, pin)] = net
    chains = {}
    for port in ports:
        net = design.pins[f"scan_in[{port}]"][0]
        members, seen, ending = [], set(), None
        for _ in range(200000):
            frontier, found = [net], None
            visited = set()
            while frontier and found is None:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads[current]:
                    if inst == "PIN" and pin == f"scan_out[{port}]":
                        ending = True
                    if pin == "SCD" and inst not in seen:
                        found = inst
                        break
                    master = design.components.get(inst, ("", None))[0]
                    if pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                        output = "X" if "_buf_" in master else "Y"
                        if (inst, output) in driver_net:
                            frontier.append(driver_net[(inst, output)])
            if found is None:
                break
            seen.add(found)
            members.append(found)
            net = driver_net.get((found, "Q"))
            if net is None:
                break
            ending = None
        chains[port] = (members, bool(ending))
    return chains


def scan_enable_tree(design):
    """List the nets of the scan enable's buffer tree with their loads."""
    owner = defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            owner[(inst, pin)].append(net)
    tree, frontier, seen = [], [design.pins["scan_en"][0]], set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in design.nets.get(net, []) if inst != "PIN"]
        sinks = 0
        for inst, pin in loads:
            master = design.components.get(inst, ("", None))[0]
            if pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                output = "X" if "_buf_" in master else "Y"
                frontier.extend(owner.get((inst, output), []))
            if pin in ("A", "SCE", "GATE") or master.startswith("sg13g2_"):
                sinks += 1
        tree.append((net, sinks))
    return tree


def check_top_outline(design, sizes, blocks, settings, check):
    """Hold the top's channel, the gaps beside the spine and the aspect ratio."""
    die = design.die
    boxes = sorted(design.box(name, sizes) for name in blocks)
    middle = (die[1] + die[3]) / 2
    south = [box for box in boxes if box[3] < middle]
    north = [box for box in boxes if box[1] > middle]
    west = [box for box in boxes if box[2] < (die[0] + die[2]) / 2]
    east = [box for box in boxes if box[0] > (die[0] + die[2]) / 2]
    if len(south) != 2 or len(north) != 2 or len(west) != 2 or len(east) != 2:
        check.report("outline", False, f"{len(boxes)} partitions not in a 2x2 grid")
        return
    channel = min(box[1] for box in north) - max(box[3] for box in south)
    spine = min(box[0] for box in east) - max(box[2] for box in west)
    limit = float(settings["channel_height"])
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    ok = 0 < channel <= limit + 1e-6 and 1.1 <= aspect <= 1.3
    check.report("outline", ok,
                 f"{width:.2f} x {height:.2f} um ({width * height / 1e6:.3f} mm2, {aspect:.3f}:1), "
                 f"channel {channel:.2f} um (limit {limit:g}), {spine:.2f} um between the partitions across the spine")


def check_top_srams(design, sizes, macros, settings, check):
    """Hold the spine's SRAMs to their places: beam table north-west, report
    queue east just north of the centre, candidate memories on both edges at
    the south end, and none in the band of partition pins beside the channel."""
    die = design.die
    middle = (die[1] + die[3]) / 2
    zone = float(settings["pin_zone"])
    places = {}
    for name in macros:
        master = design.components[name][0]
        places.setdefault(master, []).append(design.box(name, sizes))
    beam = places.get(settings["beam_table_master"], [])
    queue = places.get(settings["report_queue_master"], [])
    candidates = sorted(places.get(settings["candidate_master"], []))
    spine_left = min(box[0] for boxes in places.values() for box in boxes)
    spine_right = max(box[2] for boxes in places.values() for box in boxes)
    faults = []
    if len(beam) != 1 or not (beam[0][0] == spine_left and beam[0][1] >= middle + zone):
        faults.append("beam table not on the west edge north of the centre")
    if len(queue) != 1 or not (queue[0][2] == spine_right and 0 <= queue[0][1] - middle - zone < 20):
        faults.append("report queue not on the east edge at the north side of the pin band")
    foot = die[1] + float(settings["die_margin"]) + float(settings["south_zone"]) + 1
    if len(candidates) != 2 or not (candidates[0][0] == spine_left and candidates[1][2] == spine_right
                                    and abs(candidates[0][1] - candidates[1][1]) < 1e-6
                                    and candidates[0][1] <= foot):
        faults.append("candidate memories not facing each other at the south end")
    crowding = [box for boxes in places.values() for box in boxes
                if box[1] < middle + zone - 1e-6 and box[3] > middle - zone + 1e-6]
    if crowding:
        faults.append(f"{len(crowding)} SRAMs within {zone:g} um of the channel")
    check.report("srams", not faults, "beam table north-west, report queue east above the centre, "
                 "candidate memories facing each other at the south end, pin band clear"
                 if not faults else "; ".join(faults))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened partition")
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization that sized the level")
    parser.add_argument("--start-utilization", type=float,
                        help="specified utilization at the start of placement, with --netlist")
    parser.add_argument("--pending", help="list of open items, whose floorplan_ rows are listed misses")
    parser.add_argument("--key", help="the level's name in the pending list's keys (default: --level)")
    parser.add_argument("--spare", action="append", default=[], metavar="PATTERN",
                        help="names of spare cells, which no chain takes and no utilization starts with")
    args = parser.parse_args()
    if args.netlist and args.start_utilization is None:
        parser.error("--netlist needs --start-utilization")

    for path in [args.def_file, args.settings] + args.lef + [path for path in (args.netlist, args.pending) if path]:
        if not os.path.isfile(path):
            raise SystemExit(f"check_floorplan: no file {path}")
    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")) + args.lef
    sizes, _ = read_lef_sizes(lefs)
    design = Design(args.def_file)

    def is_spare(name):
        return any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in args.spare)

    check = Check(args.key or args.level, read_pending(args.pending) if args.pending else ())
    die = design.die
    srams = set(tcl_list(settings["srams"]))
    halo = float(settings["sram_halo"])

    cells = {name: master for name, (master, _) in design.components.items() if master not in sizes
             or not (master in srams or master == settings.get("partition"))}
    unknown = sorted({master for master in cells.values() if master not in sizes})
    check.report("cells", not unknown, "every master has a size" if not unknown
                 else f"no LEF for {', '.join(unknown[:5])}")
    unplaced = [name for name, (_, location) in design.components.items() if location is None]
    check.report("placement", not unplaced, f"{len(design.components)} instances placed"
                 if not unplaced else f"{len(unplaced)} unplaced, first {unplaced[0]}")
    if unknown or unplaced:
        return check.misses

    macros = {name: master for name, (master, _) in design.components.items() if master in srams}
    blocks = {name: master for name, (master, _) in design.components.items()
              if master == settings.get("partition")}
    keepouts = [grow(design.box(name, sizes), halo) for name in macros]
    keepouts += [design.box(name, sizes) for name in blocks]
    clipped = [(max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
               for box in keepouts]
    cell_boxes = {name: design.box(name, sizes) for name in cells}
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cell_boxes.values())

    # utilization
    if args.level == "part":
        free = (die[2] - die[0]) * (die[3] - die[1]) - union_area(clipped)
    else:
        left = min(box[0] for box in cell_boxes.values())
        right = max(box[2] for box in cell_boxes.values())
        free = (right - left) * (die[3] - die[1]) - union_area(
            [(max(box[0], left), box[1], min(box[2], right), box[3]) for box in clipped if box[2] > left and box[0] < right])
    utilization = cell_area / free
    limit = float(settings.get("placed_utilization_limit", settings["place_density"]))
    check.report("utilization", utilization <= limit,
                 f"{100 * utilization:.1f}% of {free / 1e6:.3f} mm2 outside SRAMs and halos "
                 f"({cell_area / 1e6:.3f} mm2 of cells, limit {100 * limit:.0f}%, start target "
                 f"{100 * float(settings['target_utilization']):.0f}%)")

    # size
    # The synthesized cells, each register counted as its scan twin, must
    # start at the specified utilization, whatever the flow's own target.
    if args.level == "part":
        want = (float(settings["part_width"]), float(settings["part_height"]))
        have = (die[2] - die[0], die[3] - die[1])
        same = all(abs(a - b) < 1e-3 for a, b in zip(want, have))
        check.report("outline", same, f"{have[0]:.2f} x {have[1]:.2f} um as set" if same
                     else f"{have[0]:.2f} x {have[1]:.2f} um, settings give {want[0]:.2f} x {want[1]:.2f}")
    if args.netlist:
        twins = dict(zip(*[iter(tcl_list(settings["scan_twins"]))] * 2))
        counts = read_netlist(args.netlist, sizes)
        start_area = sum(count * sizes[twins.get(master, master)][0] * sizes[twins.get(master, master)][1]
                         for master, count in counts.items()
                         if master not in srams and master != settings.get("partition"))
        start = start_area / free
        target = args.start_utilization
        spare_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in cell_boxes.items() if is_spare(name))
        spares = (f"; with {spare_area / 1e6:.3f} mm2 of spare cells {100 * (start_area + spare_area) / free:.1f}%"
                  if spare_area else "")
        check.report("start utilization", abs(start - target) <= 0.01,
                     f"{100 * start:.1f}% from {start_area / 1e6:.3f} mm2 of synthesized cells with scan "
                     f"registers (specified {100 * target:.0f}%, within 1 point; the flow sets "
                     f"{100 * float(settings['target_utilization']):.0f}%){spares}")

    # keep-outs
    intruders = [name for name, box in cell_boxes.items() if any(overlaps(box, keep) for keep in keepouts)]
    check.report("keep-outs", not intruders,
                 f"no cell within {halo:g} um of an SRAM or on a partition" if not intruders
                 else f"{len(intruders)} cells inside, first {intruders[0]}")

    # macro orientation
    if args.level == "part":
        allowed = set(tcl_list(settings["sram_orientations"]))
        wrong = [f"{name} {ORIENT[design.components[name][1][2]]}" for name in macros
                 if ORIENT[design.components[name][1][2]] not in allowed]
        check.report("orientation", not wrong, f"{len(macros)} SRAMs in {'/'.join(sorted(allowed))}"
                     if not wrong else f"{', '.join(wrong)}")
        # SRAMs stand in rows that start at the west edge, and the rows pair
        # back to back, the upper of each pair mirrored, the pair's gap apart.
        pair_gap = float(settings["sram_pair_gap"])
        boxes = sorted((design.box(name, sizes), name) for name in macros)
        rows = {}
        for box, name in boxes:
            rows.setdefault((round(box[1], 3), round(box[3], 3)), []).append((box, name))
        west = min(box[0] for box, _ in boxes)
        corner = all(abs(row[0][0][0] - west) < 1e-3 for row in rows.values()) and west - die[0] < 5.0
        stacked = sorted(rows.items(), key=lambda item: -item[0][1])
        facing = []
        for index, ((bottom, top), row) in enumerate(stacked):
            want = "MX" if index % 2 == 0 else "R0"
            facing += [name for _, name in row if ORIENT[design.components[name][1][2]] != want]
            if index % 2 == 1 and abs(stacked[index - 1][0][0] - top - pair_gap) > 1e-3:
                facing.append(f"{row[0][1]} {stacked[index - 1][0][0] - top:.3f} um from its pair, "
                              f"not {pair_gap:g}")
            overlapping = [name for (box, name), (next_box, _) in zip(row, row[1:]) if next_box[0] < box[2] + 2 * halo - 1e-3]
            facing += [f"{name} closer than two halos to its neighbour" for name in overlapping]
        top_gap = die[3] - stacked[0][0][1]
        check.report("srams", corner and not facing and len(macros) == 6 and len(rows) % 2 == 0,
                     f"{len(macros)} SRAMs in {len(rows)} rows from the west edge, back to back in pairs "
                     f"{pair_gap:g} um apart, "
                     f"{top_gap:.1f} um below the north edge" if corner and not facing
                     else f"misplaced: {', '.join(facing) or 'not on the west edge'}")
    else:
        wrong = []
        centre_x = (die[0] + die[2]) / 2
        for name in macros:
            orient = ORIENT[design.components[name][1][2]]
            box = design.box(name, sizes)
            want = "R90" if (box[0] + box[2]) / 2 < centre_x else "R270"
            if orient != want:
                wrong.append(f"{name} {orient}")
        check.report("orientation", not wrong and len(macros) == 4,
                     f"{len(macros)} SRAMs turned with their pins toward the spine's middle"
                     if not wrong else ", ".join(wrong))
        places = tcl_list(settings["partitions"])
        misplaced = []
        for name, row, side, orient in zip(*[iter(places)] * 4):
            if name not in design.components:
                misplaced.append(f"{name} missing")
                continue
            box = design.box(name, sizes)
            actual = ORIENT[design.components[name][1][2]]
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            in_row = (centre[1] > (die[1] + die[3]) / 2) == (row == "north")
            on_side = (centre[0] < centre_x) == (side == "west")
            if actual != orient or not in_row or not on_side:
                misplaced.append(f"{name} {actual}")
        check.report("partitions", not misplaced, "four partitions in place and mirrored"
                     if not misplaced else ", ".join(misplaced))
        spine_cells = [box for box in cell_boxes.values()]
        spine_left = min(box[0] for box in spine_cells)
        spine_right = max(box[2] for box in spine_cells)
        north = [design.box(name, sizes) for name in blocks if design.box(name, sizes)[1] > (die[1] + die[3]) / 2]
        south = [design.box(name, sizes) for name in blocks if design.box(name, sizes)[3] < (die[1] + die[3]) / 2]
        channel = (max(box[3] for box in south), min(box[1] for box in north)) if north and south else None
        in_channel = [name for name, box in cell_boxes.items() if channel and box[3] > channel[0]
                      and box[1] < channel[1] and (box[2] <= spine_left + 1e-6 or box[0] >= spine_right - 1e-6)]
        outside = [name for name, box in cell_boxes.items() if any(overlaps(box, block) for block in
                   [design.box(block, sizes) for block in blocks])]
        check.report("channel", channel is not None and not in_channel and not outside,
                     f"no cell in the centre channel ({channel[0]:.1f} to {channel[1]:.1f} um) "
                     f"outside the spine ({spine_left:.1f} to {spine_right:.1f} um)" if channel and not in_channel
                     else f"{len(in_channel) + len(outside)} cells in the channel or on a partition")
        check_top_outline(design, sizes, blocks, settings, check)
        check_top_srams(design, sizes, macros, settings, check)

    # pins
    signal_pins = {name: pin for name, pin in design.pins.items() if not pin[3]}
    supply_pins = {name: pin for name, pin in design.pins.items() if pin[3]}
    supply_layer = settings["supply_pin_layer"]
    bad_supply = [name for name, pin in supply_pins.items() if set(pin[1]) != {supply_layer}]
    check.report("supply pins", supply_pins and not bad_supply,
                 f"{', '.join(sorted(supply_pins))} on {supply_layer}" if not bad_supply
                 else f"{', '.join(bad_supply)} off {supply_layer}")
    if args.level == "part":
        edges = {"east": (tcl_list(settings["pin_groups"]), tcl_list(settings["pin_layers"]))}
    else:
        edges = {}
        for edge in ("west", "east", "north", "south"):
            layers = settings["channel_pin_layers"] if edge in ("west", "east") else settings["edge_pin_layers"]
            edges[edge] = (tcl_list(settings[f"{edge}_pins"]), tcl_list(layers))
    listed = set()
    for edge, (groups, layers) in edges.items():
        ordered = expand_groups(groups, signal_pins)
        names = [name for group in ordered for name in group]
        listed.update(names)
        wrong_side = [name for name in names if pin_side(signal_pins[name][2], die) != edge]
        wrong_layer = [name for name in names if not set(signal_pins[name][1]) <= set(layers)]
        along = [signal_pins[name][2][1] if edge in ("east", "west") else signal_pins[name][2][0]
                 for name in names]
        order = all(max(along[sum(map(len, ordered[:i])):sum(map(len, ordered[:i + 1]))] or [0]) <
                    min(along[sum(map(len, ordered[:i + 1])):sum(map(len, ordered[:i + 2]))] or [1e9])
                    for i in range(len(ordered) - 1))
        span = (min(along), max(along)) if along else (0, 0)
        if args.level == "part":
            near = span[1] - die[1] < (die[3] - die[1]) / 4
            where = "in the south quarter of the edge"
        elif edge in ("west", "east"):
            near = channel is not None and span[0] >= channel[0] and span[1] <= channel[1]
            where = "at the height of the centre channel"
        else:
            near = span[0] >= spine_left and span[1] <= spine_right
            where = "over the spine"
        ok = not wrong_side and not wrong_layer and order and near
        check.report(f"pins {edge}", ok,
                     f"{len(names)} pins on {'/'.join(layers)} from {span[0]:.1f} to {span[1]:.1f} um, "
                     f"{where}, groups in order" if ok else
                     f"side {wrong_side[:3]}, layer {wrong_layer[:3]}, order {order}, {where} {near}")
    unlisted = sorted(set(signal_pins) - listed)
    check.report("pin groups", not unlisted, "every signal pin is in a group" if not unlisted
                 else f"not in any group: {', '.join(unlisted[:5])}")

    # routing layers
    layers = settings["routing_layers"].split("-")
    high = layers[-1] if layers else ""
    pin_layers = {layer for pin in signal_pins.values() for layer in pin[1]}
    above = sorted((pin_layers | design.routed_layers) - set(SIGNAL_LAYERS))
    check.report("routing layers", high == "Metal5" and not above,
                 f"signals on {settings['routing_layers']}, pins on {', '.join(sorted(pin_layers))}"
                 if high == "Metal5" and not above else f"signals reach {high} {above}")

    # scan chains
    ports = [int(port) for port in tcl_list(settings["scan_ports"])[0::2]]
    scanned = {inst for connections in design.nets.values() for inst, pin in connections if pin == "SCD"}
    spare_flops = {inst for inst in scanned if is_spare(inst)}
    scanned -= spare_flops
    chains = trace_chains(design, settings["sync_first_stage"], ports)
    covered = [inst for members, _ in chains.values() for inst in members]
    lengths = [len(members) for members, _ in chains.values()]
    ended = all(ending for _, ending in chains.values())
    pattern = settings["sync_first_stage"]
    bad_ends = [port for port, (members, _) in chains.items()
                if members and fnmatch.fnmatchcase(members[-1].replace("\\", ""), pattern)]
    clocks = tcl_list(settings["scan_ports"])[1::2]
    balanced = True
    for clock in set(clocks):
        same = [len(chains[port][0]) for port, name in zip(ports, clocks) if name == clock]
        balanced &= max(same) - min(same) <= max(same) // 10 + 2
    ok = (len(chains) == len(ports) and ended and len(covered) == len(set(covered)) == len(scanned)
          and not bad_ends and all(lengths) and balanced)
    check.report("scan chains", ok,
                 f"{len(chains)} chains of {min(lengths)} to {max(lengths)} registers cover all "
                 f"{len(scanned)} scan registers, none ends on a synchronizer's first stage; "
                 f"{len(spare_flops)} spare registers join no chain" if ok else
                 f"{len(chains)} chains, lengths {lengths}, all reach scan_out {ended}, "
                 f"{len(set(covered))} of {len(scanned)} covered, ending on a first stage {bad_ends}")
    tree = scan_enable_tree(design)
    sinks = sum(count for _, count in tree)
    widest = max(count for _, count in tree)
    limit = int(settings["scan_enable_fanout"])
    check.report("scan enable", len(tree) > 1 and widest <= limit,
                 f"scan_en reaches {sinks} pins through {len(tree) - 1} buffers, at most {widest} "
                 f"loads on a net (limit {limit})")

    print(f"{args.level}: {check.misses} misses")
    return check.misses


if __name__ == "__main__":
    sys.exit(1 if main() else 0)
