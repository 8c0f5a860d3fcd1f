#!/usr/bin/env python3
"""Hold the current of every supply wire and via to a share of its LEF limit.

The current files are those of the grid analysis, one row for each resistor
of the supply network:

  Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current

with locations in um and the current in A, at the workload's power. A row
whose two nodes lie on one layer is a piece of wire, and its width is that
of the layout's supply wire that holds both nodes. A row between two layers
is a via, and the current of every such row that the layout's via holds
is shared evenly by its cuts. A row with a node off every supply wire lies
in a cell's or a macro's own pin and is left out, since only that one
instance's current flows there. More than half the wire rows left out, an
unreadable row or a via that the layout lacks stop the check. 
Limits are the technology LEF's DCCURRENTDENSITY AVERAGE values, in mA per
um of width on a routing layer and in mA per cut on a cut layer. A table by
width takes the entry of the widest table width that does not exceed the
wire. The LEF names no temperature, so each value is used as it stands.
ACCURRENTDENSITY applies to signal wires and is not read.
"""
import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Failure(Exception):
    pass


def read_lef(path):
    layers = {}
    order = []
    vias = {}
    with open(path) as file:
        text = re.sub(r"#[^\n]*", "", file.read())
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        layer = {"type": kind.group(1) if kind else None, "limit": None}
        current = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+(.*?);(?:\s*TABLEENTRIES\s+(.*?);)?", body, re.S)
        if current:
            head, entries = current.groups()
            words = head.split()
            if entries is None and len(words) == 1:
                layer["limit"] = [(0.0, float(words[0]))]
            elif entries is not None and words and words[0] in ("WIDTH", "CUTAREA"):
                keys = [float(word) for word in words[1:]]
                values = [float(word) for word in entries.split()]
                if len(keys) != len(values) or words[0] == "CUTAREA":
                    raise Failure(f"{path}: DCCURRENTDENSITY table of {name} is not read: {head.strip()}")
                layer["limit"] = sorted(zip(keys, values))
            else:
                raise Failure(f"{path}: DCCURRENTDENSITY of {name} is not read: {head.strip()}")
        layers[name] = layer
        order.append(name)
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        cuts = defaultdict(int)
        current_layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current_layer = words[1].rstrip(";")
            elif words[:1] in (["RECT"], ["POLYGON"]) and current_layer is not None:
                cuts[current_layer] += 1
        extents = [abs(float(value)) for value in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body) for value in value]
        half = max(extents) if extents else 0.0
        vias[name] = (dict(cuts), half, half)
    return layers, order, vias


def limit_of(layers, name, width=None):
    layer = layers.get(name)
    if layer is None:
        raise Failure(f"layer {name} is not in the technology LEF")
    table = layer["limit"]
    if not table:
        raise Failure(f"layer {name} has no DCCURRENTDENSITY in the technology LEF")
    value = table[0][1]
    for key, entry in table:
        if width is None or key <= width + 1e-9:
            value = entry
    return value


def read_def(path, nets, lef_vias, layers):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))

    vias = {name: (cuts, round(half_x * dbu), round(half_y * dbu)) for name, (cuts, half_x, half_y) in lef_vias.items()}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        body = " ".join(words[2:])
        numbers = {key: [int(value) for value in values.split()] for key, values in
                   re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL)\s+([\d\s]+?)\s*(?=\+|$)", body)}
        cut_layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", body)
        if "+ PATTERN" in body or "+ ORIGIN" in body or "+ OFFSET" in body:
            raise Failure(f"{path}: via {name} has a pattern, origin or offset, which is not read")
        if cut_layers and all(key in numbers for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL")):
            (cut_x, cut_y), (space_x, space_y) = numbers["CUTSIZE"], numbers["CUTSPACING"]
            bottom_x, bottom_y, top_x, top_y = numbers["ENCLOSURE"]
            rows, columns = numbers["ROWCOL"]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(bottom_x, top_x)
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(bottom_y, top_y)
            vias[name] = ({cut_layers.group(1): rows * columns}, half_x, half_y)
        else:
            cuts = defaultdict(int)
            extents = [0]
            for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", body):
                extents += [abs(int(value)) for value in corners]
                if layers.get(layer, {}).get("type") == "CUT":
                    cuts[layer] += 1
            if not cuts:
                raise Failure(f"{path}: via {name} has no cut that can be read")
            vias[name] = (dict(cuts), max(extents), max(extents))

    wires = defaultdict(list)
    placed = []
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no SPECIALNETS section")
    found = set()
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        found.add(net)
        body = " ".join(words)
        for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\s+NEW\s+", body)[1:]:
            head = re.match(r"(\S+)\s+(\d+)", piece)
            if not head:
                continue
            layer, width = head.group(1), int(head.group(2))
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            tail = re.sub(r"\(.*?\)", " ", piece).split()
            via = tail[-1] if tail and tail[-1] in vias else None
            if via:
                cuts, half_x, half_y = vias[via]
                for cut_layer, count in cuts.items():
                    placed.append((net, cut_layer, last, count, half_x, half_y))
                points = points[:-1]
            for start, end in zip(points, points[1:]):
                wires[(net, layer)].append((start, end, width))
            if len(points) == 1 and not via:
                raise Failure(f"{path}: a wire of {net} on {layer} has one point and no via")
    missing = set(nets) - found
    if missing:
        raise Failure(f"{path}: no special net {', '.join(sorted(missing))}")
    return dbu, wires, placed


class Wires:
    """Supply wires of one net and layer, found by their centre line."""

    def __init__(self, pieces):
        self.lines = {"x": defaultdict(list), "y": defaultdict(list)}
        self.widest = 0
        for (x0, y0), (x1, y1), width in pieces:
            self.widest = max(self.widest, width)
            half = width / 2
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, width)
            if y0 == y1:
                self.lines["y"][y0].append(box)
            if x0 == x1:
                self.lines["x"][x0].append(box)
        self.keys = {axis: sorted(lines) for axis, lines in self.lines.items()}

    def width(self, start, end):
        best = None
        for axis, index in (("y", 1), ("x", 0)):
            keys = self.keys[axis]
            low = bisect.bisect_left(keys, start[index] - self.widest)
            high = bisect.bisect_right(keys, start[index] + self.widest)
            for key in keys[low:high]:
                for low_x, low_y, high_x, high_y, width in self.lines[axis][key]:
                    if all(low_x - 1 <= x <= high_x + 1 and low_y - 1 <= y <= high_y + 1 for x, y in (start, end)):
                        best = width if best is None else max(best, width)
        return best


class Vias:
    """Placed vias of every net and cut layer, found by the area they cover.

    The analysis joins a via to nodes of its layers that may lie outside
    it, up to one resistor's length away, so a resistor belongs to the
    nearest via that comes that close to either of its nodes.
    """

    BUCKET = 20000

    def __init__(self, placed):
        self.buckets = defaultdict(list)
        for index, (net, layer, (x, y), cuts, half_x, half_y) in enumerate(placed):
            for bucket_x in range(int((x - half_x) // self.BUCKET), int((x + half_x) // self.BUCKET) + 1):
                for bucket_y in range(int((y - half_y) // self.BUCKET), int((y + half_y) // self.BUCKET) + 1):
                    self.buckets[(net, layer, bucket_x, bucket_y)].append(index)
        self.placed = placed

    def find(self, net, layer, start, end):
        margin = max(abs(start[0] - end[0]), abs(start[1] - end[1])) + 1
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        best = None
        seen = set()
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                key = (net, layer, int(middle[0] // self.BUCKET) + step_x, int(middle[1] // self.BUCKET) + step_y)
                for index in self.buckets.get(key, []):
                    if index in seen:
                        continue
                    seen.add(index)
                    _, _, (x, y), cuts, half_x, half_y = self.placed[index]
                    if not any(abs(px - x) <= half_x + margin and abs(py - y) <= half_y + margin for px, py in (start, end)):
                        continue
                    distance = abs(middle[0] - x) + abs(middle[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, index)
        return None if best is None else best[1]


def cut_layer_between(order, layers, first, second):
    low, high = sorted((order.index(first), order.index(second)))
    cuts = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
    if high - low != 2 or len(cuts) != 1:
        raise Failure(f"no single cut layer between {first} and {second}")
    return cuts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="layout", required=True, help="the level's layout")
    parser.add_argument("--scale", type=float, default=1.25, help="factor from the files' power to the judged one")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF limit allowed")
    parser.add_argument("currents", nargs="+", metavar="NET=FILE", help="current file of each supply net")
    options = parser.parse_args()

    try:
        files = []
        for item in options.currents:
            if "=" not in item:
                raise Failure(f"{item}: give each file as NET=FILE")
            files.append(tuple(item.split("=", 1)))
        layers, order, lef_vias = read_lef(options.lef)
        dbu, pieces, placed = read_def(options.layout, [net for net, _ in files], lef_vias, layers)
        wires = {key: Wires(value) for key, value in pieces.items()}
        vias = Vias(placed)
        via_current = defaultdict(float)

        worst = {}
        rows = 0
        over = 0
        wire_rows = 0
        stubs = defaultdict(int)
        for net, path in files:
            with open(path, newline="") as file:
                reader = csv.reader(file)
                header = [field.strip() for field in next(reader, [])]
                if header != HEADER:
                    raise Failure(f"{path}: unknown format, the columns are {header}")
                for number, row in enumerate(reader, start=2):
                    if not row:
                        continue
                    try:
                        first, x0, y0, second, x1, y1, current = [field.strip() for field in row]
                        start = (round(float(x0) * dbu), round(float(y0) * dbu))
                        end = (round(float(x1) * dbu), round(float(y1) * dbu))
                        amperes = abs(float(current))
                    except ValueError:
                        raise Failure(f"{path}:{number}: cannot read {','.join(row)}")
                    milliamperes = amperes * 1000.0 * options.scale
                    rows += 1
                    if first == second:
                        found = wires.get((net, first))
                        width = found.width(start, end) if found else None
                        wire_rows += 1
                        if width is None:
                            stubs[first] += 1
                            continue
                        density = milliamperes / (width / dbu)
                        limit = limit_of(layers, first, width / dbu)
                        where = (first, f"{net} {first} wire {width / dbu:g} um wide at ({x0}, {y0}) to ({x1}, {y1})")
                    else:
                        cut = cut_layer_between(order, layers, first, second)
                        index = vias.find(net, cut, start, end)
                        if index is None:
                            raise Failure(f"{path}:{number}: no {net} via on {cut} holds "
                                          f"({x0}, {y0}) to ({x1}, {y1})")
                        via_current[index] += milliamperes
                        continue
                    ratio = density / limit
                    if ratio > options.share:
                        over += 1
                    layer = where[0]
                    if layer not in worst or ratio > worst[layer][0]:
                        worst[layer] = (ratio, where[1])
        if not rows:
            raise Failure("the current files hold no row")
        if sum(stubs.values()) > wire_rows / 2:
            raise Failure(f"{sum(stubs.values())} of {wire_rows} wire resistors lie off the layout's supply wires")
        for index, milliamperes in via_current.items():
            net, cut, (x, y), cuts, _, _ = placed[index]
            ratio = milliamperes / cuts / limit_of(layers, cut)
            if ratio > options.share:
                over += 1
            if cut not in worst or ratio > worst[cut][0]:
                worst[cut] = (ratio, f"{net} {cut} via of {cuts} cuts at ({x / dbu:g}, {y / dbu:g})")
    except (OSError, Failure) as error:
        print(f"current density: {error}")
        print("CURRENT DENSITY FAIL: the check could not run")
        sys.exit(1)

    for layer in [name for name in order if name in worst]:
        ratio, where = worst[layer]
        print(f"{layer:10s} {100 * ratio:6.1f}% of the limit at worst, {where}")
    verdict = "PASS" if over == 0 else "FAIL"
    top_ratio = max(ratio for ratio, _ in worst.values())
    if stubs:
        counts = ", ".join(f"{count} on {layer}" for layer, count in sorted(stubs.items()))
        print(f"resistors inside cell and macro pins, left out: {counts}")
    print(f"CURRENT DENSITY {verdict}: {rows} resistors at {options.scale:g} times the files' power, "
          f"worst {100 * top_ratio:.1f}% of the LEF limit, {over} above {100 * options.share:.0f}%")
    sys.exit(0 if over == 0 else 1)


if __name__ == "__main__":
    main()
