#!/usr/bin/env python3
"""Trace the scan chains of a netlist from scan_in[k] to scan_out[k].

A chain runs from register to register through the scan data pin, and may
pass buffers and inverters on the way. At a level that holds hardened
blocks, a chain that enters a block continues with the block's own chain,
traced in the block's netlist. The list it writes gives, for each chain,
the port index, the register count and whether the chain inverts (marked
~ in the printed counts).
"""
import argparse
import fnmatch
import sys
from collections import defaultdict

import cell_models
import liberty
import netlist


class Library:
    def __init__(self, path):
        self.scan = {}
        self.repeaters = {}
        for cell in liberty.read(path).find("cell"):
            name = cell.args[0]
            pins = {pin.args[0]: pin for pin in cell.find("pin")}
            inputs = [pin for pin, group in pins.items() if group.get("direction") == "input"]
            outputs = [pin for pin, group in pins.items() if group.get("direction") == "output"]
            for test in cell.find("test_cell"):
                roles = {group.get("signal_type"): group.args[0] for group in test.find("pin")}
                if "test_scan_in" in roles and "test_scan_out" in roles:
                    self.scan[name] = (roles["test_scan_in"], roles["test_scan_out"])
            if cell.find("ff") or cell.find("latch") or len(inputs) != 1 or len(outputs) != 1:
                continue
            function = pins[outputs[0]].get("function")
            if not function:
                continue
            python = cell_models.expression(function).replace("1'b0", "0").replace("1'b1", "1")
            table = [eval(python, {inputs[0]: value}) & 1 for value in (0, 1)]
            if table == [0, 1]:
                self.repeaters[name] = (inputs[0], outputs[0], False)
            elif table == [1, 0]:
                self.repeaters[name] = (inputs[0], outputs[0], True)


class Level:
    """Nets and their loads, with assignments merged into one net."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            inner = modules.get(cell)
            for pin, expression in pins.items():
                bits = netlist.bits_of(module, expression)
                if inner is not None:
                    pin_bits = inner.port_bits(pin)
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                if len(pin_bits) != len(bits):
                    raise ValueError(f"{name}.{pin}: {len(bits)} nets on {len(pin_bits)} pins")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    self.loads[net].append((name, pin_bit))
                    self.pins[(name, pin_bit)] = net
        self.ports = defaultdict(list)
        for port in module.ports:
            for bit in module.port_bits(port):
                self.ports[self.find(bit)].append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


def trace(level, library, blocks, start, end, members):
    """Registers, inversion and hardened-block segments from start to end.

    The level's own registers on the chain are added to members."""
    module = level.module
    net = level.find(start)
    registers = 0
    inverted = False
    segments = []
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"{start}: the chain loops at net {net}")
        seen.add(net)
        found = []
        frontier = [(net, False)]
        visited = set()
        while frontier:
            current, flip = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if end in level.ports.get(current, []):
                found.append(("end", None, flip))
            for name, pin in level.loads.get(current, []):
                cell = module.instances[name][0]
                if cell in library.scan and pin == library.scan[cell][0]:
                    found.append(("register", name, flip))
                elif cell in library.repeaters and pin == library.repeaters[cell][0]:
                    out = level.pins.get((name, library.repeaters[cell][1]))
                    if out is not None:
                        frontier.append((out, flip ^ library.repeaters[cell][2]))
                elif cell in blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), flip))
        if len(found) != 1:
            what = ", ".join(f"{kind} {item}" for kind, item, _ in found) or "nothing"
            raise ValueError(f"{start}: net {net} leads to {what}, where exactly one scan load is expected")
        kind, item, flip = found[0]
        inverted ^= flip
        if kind == "end":
            return registers, inverted, segments
        if kind == "register":
            registers += 1
            members.add(item)
            cell = module.instances[item][0]
            net = level.pins.get((item, library.scan[cell][1]))
        else:
            name, pin = item
            cell = module.instances[name][0]
            index = int(pin[len("scan_in["):-1])
            count, flips = blocks[cell][index]
            registers += count
            inverted ^= flips
            segments.append(f"{name}:{index}")
            net = level.pins.get((name, f"scan_out[{index}]"))
        if net is None:
            raise ValueError(f"{start}: the chain stops at an unconnected output after {registers} registers")


def chains_of(path, name, library, blocks):
    modules = netlist.read(path)
    if name not in modules:
        raise ValueError(f"{path} holds no module {name}")
    module = modules[name]
    level = Level(module, {cell: modules.get(cell) or blocks[cell]["module"] for cell in blocks})
    if "scan_in" not in module.widths:
        raise ValueError(f"{name} has no scan_in bus")
    chains = {}
    members = set()
    for bit in module.port_bits("scan_in"):
        index = int(bit[len("scan_in["):-1])
        chains[index] = trace(level, library,
                              {cell: block["chains"] for cell, block in blocks.items()},
                              bit, f"scan_out[{index}]", members)
    unchained = sorted(inst for inst, (cell, _) in module.instances.items()
                       if cell in library.scan and inst not in members)
    return module, chains, unchained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "MODULE"),
                        help="a hardened block, traced first")
    parser.add_argument("--expect", type=int, help="number of chains the level must have")
    parser.add_argument("--list", help="chain list to write")
    parser.add_argument("--spare", action="append", default=[], metavar="PATTERN",
                        help="names of spare registers, which join no chain")
    options = parser.parse_args()

    try:
        library = Library(options.liberty)
        if not library.scan:
            raise ValueError(f"{options.liberty} has no scan register")
        blocks = {}
        unchained = {}
        for path, name in options.block:
            module, chains, unchained[name] = chains_of(path, name, library, {})
            blocks[name] = {"module": module, "chains": {index: chain[:2] for index, chain in chains.items()}}
            print(f"{name} chains: " + " ".join(f"{index}:{count}{'~' if inverted else ''}"
                                                for index, (count, inverted, _) in sorted(chains.items())))
        module, chains, unchained[options.top] = chains_of(options.netlist, options.top, library, blocks)
    except (OSError, ValueError) as error:
        print(f"scan chains: {error}")
        print("SCAN CHAINS FAIL")
        sys.exit(1)

    print(f"{options.top} chains: " + " ".join(f"{index}:{count}{'~' if inverted else ''}"
                                                for index, (count, inverted, _) in sorted(chains.items())))
    through = [index for index, (_, _, segments) in chains.items() if segments]
    if through:
        print(f"{len(through)} chains pass through the hardened blocks")
    failed = False
    empty = [index for index, (count, _, _) in chains.items() if count == 0]
    if empty:
        print(f"chains without a register: {empty}")
        failed = True
    # Spare registers are the only ones outside the chains.
    for name, registers in unchained.items():
        spares = [inst for inst in registers
                  if any(fnmatch.fnmatchcase(inst.replace("\\", ""), pattern) for pattern in options.spare)]
        others = [inst for inst in registers if inst not in spares]
        print(f"{name}: {len(spares)} spare registers outside the chains")
        if others:
            print(f"{name}: {len(others)} registers on no chain, first {others[0]}")
            failed = True
    if options.expect is not None and len(chains) != options.expect:
        print(f"{len(chains)} chains where {options.expect} are expected")
        failed = True
    if options.list:
        with open(options.list, "w") as file:
            for index, (count, inverted, _) in sorted(chains.items()):
                file.write(f"{index} {count} {int(inverted)}\n")
    total = sum(count for count, _, _ in chains.values())
    print(f"SCAN CHAINS {'FAIL' if failed else 'PASS'}: {len(chains)} chains, {total} registers, "
          f"longest {max(count for count, _, _ in chains.values())}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
