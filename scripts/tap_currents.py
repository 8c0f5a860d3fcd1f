#!/usr/bin/env python3
"""Current that each of the chip's taps carries, from a rail's network.

  tap_currents.py sources CONFIG OUT        writes OUT/VDD.vsrc, OUT/VSS.vsrc
  tap_currents.py solve CONFIG DECK... [--drop-log LOG] [--scale S] [--limit PERCENT]
                        [--tie-pins PINS --signoff-ir DIR [--pending LIST --key KEY]]

'sources' reads the [power] sources of a sign-off configuration (points on a
layer) and writes them as source files for OpenROAD's drop analysis, each
point a square of POINT_SIZE um. 'solve' reads each rail's network as
OpenROAD's write_pg_spice gives it (resistors, the taps as voltage sources
and every cell's current), solves the node voltages, and sums the current
that leaves (VDD) or enters (VSS) the network at each tap's source nodes.
The points of a tap are those within TAP_REACH um of one another.

A resistor between two layers joins a node under a strap to the strap's
middle, so its ends lie within VIA_REACH um, half the widest strap. The drop
analysis also ties some nodes under a via of one row and many cuts to the
strap at a height equal to the node's x (tools/README.rst). Such a resistor,
reaching further with its upper end at the lower end's x, is left out.

The drop so solved is the flat-grid model's. It counts each Metal1 rail's
resistance along its whole length, as the metal runs. The sign-off's drop
analysis builds Metal1 otherwise. It ties each cell's supply pin to rail
nodes under the pin, joins all shapes of an SRAM's supply pin in one node,
and adds resistance where the cells' pin tabs cross a rail a few nanometres
apart (runs/grid_tied.rst). --tie-pins stands in for the first two. It reads
the cells' pins on Metal1 (net and box in database units, a line each), ties
the rail nodes under each run of touching pins together, which ties more of
the rails and none of the SRAMs, and solves again. The result must lie within
SIGNOFF_MATCH of the drop in the sign-off's report DIR/NET.log, unless the
pending list LIST names the miss (flat_grid_KEY_net, the net in lower case).

It fails when a line of a deck is not understood, when a tap has no source
node, when a node floats, when a via resistor reaches further, when the taps'
currents do not add up to the cells' current to within 0.1%, or when the worst
drop of the network as written differs from the one that OpenROAD reports in
LOG by more than 0.5 mV. With --limit it also fails when a rail's worst drop
at S times the power exceeds PERCENT of 1.2 V, and with --tie-pins when no
two rail nodes lie under one run of pins or the tied drop misses the
sign-off's and is not listed.
"""
import bisect
import collections
import re
import sys
import tomllib

import numpy as np
import scipy.sparse as sp
import scipy.sparse.linalg as sla

POINT_SIZE = 10.0
TAP_REACH = 50.0
VIA_REACH = 15.0
TIE_OHMS = 1e-3
SIGNOFF_MATCH = 0.5e-3
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY = {"VDD": 1.2, "VSS": 0.0}


def fail(message):
    print(f"tap currents: {message}", file=sys.stderr)
    sys.exit(1)


def read_power(config):
    """The [power] table of a configuration or of the files it includes."""
    with open(config, "rb") as file:
        table = tomllib.load(file)
    power = table.get("power", {})
    if "sources" not in power and table.get("include"):
        for included in ([table["include"]] if isinstance(table["include"], str) else table["include"]):
            found = read_power(included)
            if "sources" in found:
                return found
    return power


def read_points(config):
    sources = read_power(config).get("sources", {})
    points = {}
    for net in SUPPLY:
        if net not in sources or not sources[net]:
            fail(f"{config} gives no sources for {net}")
        points[net] = []
        for entry in sources[net]:
            if len(entry) != 3 or not isinstance(entry[0], str):
                fail(f"{config}: source {entry} is not [layer, x, y]")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
    return points


def group_taps(points):
    """Taps of a rail: points within TAP_REACH of one another, named by their
    place on the die (the box around all points)."""
    groups = []
    for point in points:
        near = [g for g in groups
                if any(abs(point[1] - q[1]) <= TAP_REACH and abs(point[2] - q[2]) <= TAP_REACH for q in g)]
        merged = [point]
        for g in near:
            merged += g
            groups.remove(g)
        groups.append(merged)
    xs = [p[1] for p in points]
    ys = [p[2] for p in points]
    mid_x, mid_y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    span_x, span_y = max(xs) - min(xs), max(ys) - min(ys)
    taps = {}
    for g in groups:
        x = sum(p[1] for p in g) / len(g)
        y = sum(p[2] for p in g) / len(g)
        if abs(x - mid_x) <= 0.1 * span_x and abs(y - mid_y) <= 0.1 * span_y:
            name = "centre"
        else:
            name = ("north" if y > mid_y else "south") + "-" + ("east" if x > mid_x else "west")
        if name in taps:
            fail(f"two taps at {name}")
        taps[name] = (x, y, g)
    return taps


def write_sources(config, out):
    for net, points in read_points(config).items():
        with open(f"{out}/{net}.vsrc", "w") as file:
            for layer, x, y in points:
                file.write(f"{x:.3f}, {y:.3f}, {POINT_SIZE:.1f}, {SUPPLY[net]:.3f}\n")
        print(f"{net}: {len(points)} source points in {len(group_taps(points))} taps")


NODE = re.compile(r"^(?:ITerm)?Node_(\w+?)_(-?\d+)_(-?\d+)$")


def read_deck(path):
    ids = {}
    names = []

    def node(name):
        if name == "0":
            fail(f"{path}: a resistor to ground")
        if name not in ids:
            ids[name] = len(names)
            names.append(name)
        return ids[name]

    ra, rb, g = [], [], []
    fixed = {}
    loads = collections.defaultdict(float)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or line.startswith(("*", ".")):
                continue
            kind = fields[0][0]
            if kind == "R" and len(fields) == 4 and fields[3].startswith("R="):
                r = float(fields[3][2:])
                if r <= 0:
                    fail(f"{path}:{number}: resistance {r}")
                ra.append(node(fields[1]))
                rb.append(node(fields[2]))
                g.append(1.0 / r)
            elif kind == "V" and len(fields) == 5 and fields[2] == "0" and fields[3] == "DC":
                fixed[node(fields[1])] = float(fields[4])
            elif kind == "I" and len(fields) == 5 and "0" in fields[1:3] and fields[3] == "DC":
                # a cell's current, from its power pin's node to ground or
                # from ground into its ground pin's node
                if fields[2] == "0":
                    loads[node(fields[1])] += float(fields[4])
                else:
                    loads[node(fields[2])] -= float(fields[4])
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
    if not fixed:
        fail(f"{path}: no sources")
    return names, np.array(ra), np.array(rb), np.array(g), fixed, loads


def misplaced_vias(path, names, ra, rb, dbu):
    """Resistors between two layers that reach over VIA_REACH with their upper
    end at the lower end's x, in place of the lower end's y."""
    level = np.zeros(len(names), int)
    x = np.zeros(len(names), np.int64)
    y = np.zeros(len(names), np.int64)
    for k, name in enumerate(names):
        match = NODE.match(name)
        if not match or match.group(1) not in LAYERS:
            fail(f"{path}: node {name} has no place on a known layer")
        level[k] = LAYERS.index(match.group(1))
        x[k], y[k] = int(match.group(2)), int(match.group(3))
    upward = level[ra] < level[rb]
    lower = np.where(upward, ra, rb)
    upper = np.where(upward, rb, ra)
    reach = np.maximum(abs(x[upper] - x[lower]), abs(y[upper] - y[lower]))
    far = (level[ra] != level[rb]) & (reach > VIA_REACH * dbu)
    misplaced = far & (y[upper] == x[lower])
    stray = np.flatnonzero(far & ~misplaced)
    if len(stray):
        k = stray[0]
        fail(f"{path}: {len(stray)} via resistors reach over {VIA_REACH:g} um, first "
             f"{names[ra[k]]} to {names[rb[k]]}, {reach[k] / dbu:.2f} um apart")
    return misplaced


def read_pins(path, net):
    """Boxes of the cells' supply pins of one net, with those that touch on
    one rail merged into runs."""
    rails = collections.defaultdict(list)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 5 or not all(re.fullmatch(r"-?\d+", f) for f in fields[1:]):
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            if fields[0] == net:
                x1, y1, x2, y2 = map(int, fields[1:])
                rails[(y1, y2)].append((x1, x2))
    runs = []
    for (y1, y2), spans in rails.items():
        spans.sort()
        low, high = spans[0]
        for x1, x2 in spans[1:]:
            if x1 > high:
                runs.append((low, y1, high, y2))
                low = x1
            high = max(high, x2)
        runs.append((low, y1, high, y2))
    return runs


def pin_ties(path, pins, net, names):
    """Resistors of TIE_OHMS from the first Metal1 node under each run of pins
    to every other node under it."""
    rows = collections.defaultdict(list)
    for k, name in enumerate(names):
        match = NODE.match(name)
        if match and match.group(1) == "Metal1":
            rows[int(match.group(3))].append((int(match.group(2)), k))
    for row in rows.values():
        row.sort()
    ys = sorted(rows)
    ta, tb = [], []
    for x1, y1, x2, y2 in read_pins(pins, net):
        under = []
        for y in ys[bisect.bisect_left(ys, y1):bisect.bisect_right(ys, y2)]:
            row = rows[y]
            under += [k for _, k in row[bisect.bisect_left(row, (x1, -1)):bisect.bisect_right(row, (x2, len(names)))]]
        ta += under[:1] * (len(under) - 1)
        tb += under[1:]
    if not ta:
        fail(f"{path}: no two rail nodes lie under one run of pins of {net} in {pins}")
    return np.array(ta, int), np.array(tb, int)


def node_voltages(path, names, ra, rb, g, fixed, loads):
    n = len(names)
    G = sp.coo_matrix((np.concatenate([g, g, -g, -g]),
                       (np.concatenate([ra, rb, ra, rb]), np.concatenate([ra, rb, rb, ra]))),
                      shape=(n, n)).tocsr()
    is_fixed = np.zeros(n, bool)
    v = np.zeros(n)
    for k, volts in fixed.items():
        is_fixed[k] = True
        v[k] = volts
    drawn = np.zeros(n)
    for k, amps in loads.items():
        drawn[k] = amps
    free = np.flatnonzero(~is_fixed)
    known = np.flatnonzero(is_fixed)
    A = G[free][:, free].tocsc()
    rhs = -drawn[free] - G[free][:, known] @ v[known]
    # a node that floats leaves the matrix singular
    lone = np.flatnonzero(np.asarray(abs(A).sum(axis=1)).ravel() == 0)
    if len(lone):
        fail(f"{path}: {len(lone)} nodes join nothing, first {names[free[lone[0]]]}")
    v[free] = sla.spsolve(A, rhs, permc_spec="MMD_AT_PLUS_A")
    if not np.all(np.isfinite(v)):
        fail(f"{path}: the network has parts that no tap feeds")
    return v, drawn, known


def solve(path, taps, dbu, pins=None, net=None):
    names, ra, rb, g, fixed, loads = read_deck(path)
    supply = next(iter(fixed.values()))
    misplaced = misplaced_vias(path, names, ra, rb, dbu)
    worst_written = None
    if misplaced.any():
        v, _, _ = node_voltages(path, names, ra, rb, g, fixed, loads)
        worst_written = np.max(np.abs(v - supply))
    keep = ~misplaced
    ra, rb, g = ra[keep], rb[keep], g[keep]
    worst_tied = None
    if pins:
        ta, tb = pin_ties(path, pins, net, names)
        v, _, _ = node_voltages(path, names, np.concatenate([ra, ta]), np.concatenate([rb, tb]),
                                np.concatenate([g, np.full(len(ta), 1.0 / TIE_OHMS)]), fixed, loads)
        worst_tied = np.max(np.abs(v - supply))
    v, drawn, known = node_voltages(path, names, ra, rb, g, fixed, loads)
    n = len(names)
    current = g * (v[ra] - v[rb])
    out = np.bincount(ra, current, n) - np.bincount(rb, current, n)
    total_drawn = drawn.sum()
    per_tap = {name: 0.0 for name in taps}
    for k in known:
        match = NODE.match(names[k])
        if not match:
            fail(f"{path}: source node {names[k]} has no place")
        x, y = int(match.group(2)) / dbu, int(match.group(3)) / dbu
        near = [name for name, (tx, ty, _) in taps.items()
                if abs(x - tx) <= TAP_REACH and abs(y - ty) <= TAP_REACH]
        if len(near) != 1:
            fail(f"{path}: source node {names[k]} lies near {len(near)} taps")
        per_tap[near[0]] += out[k]
    for name, amps in per_tap.items():
        if amps == 0.0:
            fail(f"{path}: tap {name} has no source node")
    supplied = sum(per_tap.values())
    if abs(abs(supplied) - abs(total_drawn)) > 1e-3 * abs(total_drawn):
        fail(f"{path}: the taps give {supplied:.6g} A, the cells draw {total_drawn:.6g} A")
    worst = np.max(np.abs(v - supply))
    if worst_written is None:
        worst_written = worst
    return per_tap, abs(total_drawn), worst, worst_written, int(misplaced.sum()), worst_tied


def reported_drops(log):
    """Worst drop per net as OpenROAD's drop analysis reports it."""
    drops = {}
    net = None
    with open(log) as file:
        for line in file:
            m = re.match(r"^Net\s*:\s*(\S+)", line)
            if m:
                net = m.group(1)
            m = re.match(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", line)
            if m and net:
                drops[net] = float(m.group(1))
    return drops


def read_pending(path):
    with open(path) as file:
        return {line.split()[0] for line in file if line.strip()}


def main(argv):
    if len(argv) >= 3 and argv[0] == "sources":
        write_sources(argv[1], argv[2])
        return
    if len(argv) < 3 or argv[0] != "solve":
        fail(__doc__)
    config = argv[1]
    decks, log, scale, limit, dbu = [], None, 1.0, None, 1000
    pins, signoff, pending, pending_path, key = None, None, None, None, None
    rest = argv[2:]
    while rest:
        arg = rest.pop(0)
        if arg == "--drop-log":
            log = rest.pop(0)
        elif arg == "--tie-pins":
            pins = rest.pop(0)
        elif arg == "--signoff-ir":
            signoff = rest.pop(0)
        elif arg == "--pending":
            pending_path = rest.pop(0)
            pending = read_pending(pending_path)
        elif arg == "--key":
            key = rest.pop(0)
        elif arg == "--scale":
            scale = float(rest.pop(0))
        elif arg == "--limit":
            limit = float(rest.pop(0))
        else:
            decks.append(arg)
    if not decks:
        fail("no network given")
    if bool(pins) != bool(signoff):
        fail("--tie-pins and --signoff-ir go together")
    if (pending is None) != (key is None) or (pending is not None and not pins):
        fail("--pending and --key go together, with --tie-pins")
    points = read_points(config)
    drops = reported_drops(log) if log else {}
    over = []
    for deck in decks:
        net = re.sub(r"\.sp$", "", deck.split("/")[-1])
        if net not in points:
            fail(f"{deck}: no rail {net} in {config}")
        taps = group_taps(points[net])
        per_tap, total, worst, worst_written, misplaced, worst_tied = solve(deck, taps, dbu, pins, net)
        if log:
            if net not in drops:
                fail(f"{log} reports no drop for {net}")
            if abs(drops[net] - worst_written) > 0.5e-3:
                fail(f"{net}: worst drop {worst_written * 1e3:.2f} mV solved on the network as written, "
                     f"{drops[net] * 1e3:.2f} mV reported")
        line = (f"{net}: {total * 1e3:.2f} mA drawn, worst drop {worst * 1e3:.2f} mV "
                f"({100 * worst / 1.2:.3f}% of 1.2 V) in the flat-grid model")
        if misplaced:
            line += (f", {worst_written * 1e3:.2f} mV as written with {misplaced} misplaced via "
                     + ("resistor" if misplaced == 1 else "resistors"))
        if log:
            line += f", reported {drops[net] * 1e3:.2f} mV"
        print(line)
        for name in sorted(per_tap, key=lambda name: -abs(per_tap[name])):
            amps = abs(per_tap[name])
            line = f"  {net} tap {name:10s} {amps * 1e3:8.2f} mA  {100 * amps / total:5.1f}%"
            if scale != 1.0:
                line += f"  {amps * scale * 1e3:8.2f} mA at {scale:g} times"
            print(line)
        if pins:
            signed_off = reported_drops(f"{signoff}/{net}.log")
            if net not in signed_off:
                fail(f"{signoff}/{net}.log reports no drop for {net}")
            print(f"  {net} with the rails tied under the cells' pins: "
                  f"{worst_tied * 1e3:.2f} mV, sign-off {signed_off[net] * 1e3:.2f} mV")
            if abs(worst_tied - signed_off[net]) > SIGNOFF_MATCH:
                listed = f"flat_grid_{key}_{net.lower()}"
                if pending is None or listed not in pending:
                    fail(f"{net}: {worst_tied * 1e3:.2f} mV with the rails tied under the cells, "
                         f"where the sign-off reads {signed_off[net] * 1e3:.2f} mV")
                print(f"  LISTED {net}: {worst_tied * 1e3:.2f} mV with the rails tied, the sign-off "
                      f"{signed_off[net] * 1e3:.2f} mV ({pending_path}: {listed})")
        percent = 100 * worst * scale / 1.2
        if scale != 1.0:
            print(f"  {net} worst drop at {scale:g} times the power: {worst * scale * 1e3:.2f} mV ({percent:.3f}%)")
        if limit is not None and percent > limit:
            over.append(f"{net} {percent:.3f}%")
    if limit is not None:
        if over:
            print(f"FLAT GRID FAIL: {', '.join(over)} above {limit:g}% at {scale:g} times the power")
            sys.exit(1)
        print(f"FLAT GRID PASS: {len(decks)} rails within {limit:g}% at {scale:g} times the power")


if __name__ == "__main__":
    main(sys.argv[1:])
