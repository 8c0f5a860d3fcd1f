#!/usr/bin/env python3
"""Write four-state Verilog models of a Liberty library's cells.

Registers update with nonblocking assignments, so a clock that reaches two
registers through different numbers of buffers cannot race the data between
them in a simulation without delays.
"""
import argparse
import re
import sys

import liberty

SYMBOL = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def expression(text):
    symbols = []
    for match in SYMBOL.finditer(text.strip()):
        name, constant, operator = match.groups()
        if name:
            symbols.append(("name", name))
        elif constant:
            symbols.append(("name", "1'b" + constant))
        elif operator and not operator.isspace():
            if operator not in "!'*&+|^()":
                raise ValueError(f"unknown operator {operator!r} in {text!r}")
            symbols.append((operator, operator))
    position = 0

    def peek():
        return symbols[position][0] if position < len(symbols) else None

    def take():
        nonlocal position
        position += 1
        return symbols[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&", "!", "(", "name"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return "~" + unary()
        value = primary()
        while peek() == "'":
            take()
            value = "~" + value
        return value

    def primary():
        kind, value = take() if position < len(symbols) else (None, None)
        if kind == "name":
            return value
        if kind == "(":
            inner = disjunction()
            if peek() != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
            take()
            return "(" + inner + ")"
        raise ValueError(f"cannot read {text!r}")

    result = disjunction()
    if position != len(symbols):
        raise ValueError(f"cannot read {text!r}")
    return result


ZERO, ONE, UNKNOWN = "1'b0", "1'b1", "1'bx"


def level(value):
    return {"L": "1'b0", "H": "1'b1"}.get(value, "1'bx")


def register_lines(group, kind):
    state, inverse = group.args
    clear = group.get("clear")
    preset = group.get("preset")
    both = (level(group.get("clear_preset_var1")), level(group.get("clear_preset_var2")))

    def assign(true, inverted):
        return f"{{{state}, {inverse}}} <= {{{true}, {inverted}}};"

    lines = [
        f"  reg {state};",
        f"  reg {inverse};",
        f"  wire clear = {expression(clear) if clear else ZERO};",
        f"  wire preset = {expression(preset) if preset else ZERO};",
    ]
    if kind == "ff":
        lines += [
            f"  wire clock = {expression(group.get('clocked_on'))};",
            f"  wire next = {expression(group.get('next_state'))};",
            "  always @(posedge clock or posedge clear or posedge preset)",
        ]
        value, condition = "next", "clock === 1'b1"
        unknown = f"{state} !== next"
    else:
        lines += [
            f"  wire enable = {expression(group.get('enable'))};",
            f"  wire data = {expression(group.get('data_in'))};",
            "  always @*",
        ]
        value, condition = "data", "enable === 1'b1"
        unknown = "enable !== 1'b0"
    lines += [
        f"    if (clear === 1'b1 && preset === 1'b1) {assign(*both)}",
        f"    else if (clear === 1'b1) {assign(ZERO, ONE)}",
        f"    else if (preset === 1'b1) {assign(ONE, ZERO)}",
        f"    else if (clear !== 1'b0 || preset !== 1'b0) {assign(UNKNOWN, UNKNOWN)}",
        f"    else if ({condition}) {assign(value, '~' + value)}",
        f"    else if ({unknown}) {assign(UNKNOWN, UNKNOWN)}",
    ]
    return lines


def clock_gate_lines(cell, pins):
    kind = cell.get("clock_gating_integrated_cell")
    roles = {}
    for pin in pins:
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.get(role) == "true":
                roles[role] = pin.args[0]
    clock = roles.get("clock_gate_clock_pin")
    enable = roles.get("clock_gate_enable_pin")
    output = roles.get("clock_gate_out_pin")
    test = roles.get("clock_gate_test_pin")
    if kind not in ("latch_posedge", "latch_posedge_precontrol") or not (clock and enable and output):
        raise ValueError(f"clock gate {cell.args[0]} of kind {kind!r} is not modelled")
    if kind == "latch_posedge_precontrol" and not test:
        raise ValueError(f"clock gate {cell.args[0]} has no test pin")
    gate = f"{enable} | {test}" if kind == "latch_posedge_precontrol" else enable
    return [
        "  reg enabled;",
        f"  wire gate = {gate};",
        f"  always @({clock} or gate)",
        f"    if ({clock} === 1'b0) enabled <= gate;",
        f"    else if ({clock} !== 1'b1) enabled <= 1'bx;",
        f"  assign {output} = {clock} & enabled;",
    ]


def model(cell):
    name = cell.args[0]
    pins = cell.find("pin")
    ports = [pin for pin in pins if pin.get("direction") in ("input", "output", "inout")]
    unknown = [pin.args[0] for pin in pins if pin.get("direction") not in ("input", "output", "inout", "internal")]
    if unknown:
        raise ValueError(f"{name}: pins of unknown direction {unknown}")
    if cell.find("bus") or cell.find("bundle"):
        raise ValueError(f"{name}: buses are not modelled")
    lines = [f"module {name} ({', '.join(pin.args[0] for pin in ports)});"]
    for pin in ports:
        lines.append(f"  {pin.get('direction')} {pin.args[0]};")

    registers = cell.find("ff") + cell.find("latch")
    if cell.get("clock_gating_integrated_cell"):
        lines += clock_gate_lines(cell, pins)
        outputs = []
    elif cell.find("statetable"):
        raise ValueError(f"{name}: a state table outside a clock gate is not modelled")
    elif len(registers) > 1 or cell.find("ff_bank") or cell.find("latch_bank"):
        raise ValueError(f"{name}: more than one register")
    else:
        for group in registers:
            lines += register_lines(group, group.kind)
        outputs = [pin for pin in ports if pin.get("direction") == "output"]

    for pin in outputs:
        function = pin.get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin.args[0]} has no function")
        value = expression(function)
        disable = pin.get("three_state")
        if disable:
            value = f"({expression(disable)}) ? 1'bz : {value}"
        lines.append(f"  assign {pin.args[0]} = {value};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--cells", default="*", help="glob of the cells to write")
    options = parser.parse_args()

    import fnmatch
    library = liberty.read(options.liberty)
    cells = [cell for cell in library.find("cell") if fnmatch.fnmatch(cell.args[0], options.cells)]
    if not cells:
        sys.exit(f"no cell in {options.liberty} matches {options.cells}")
    text = ["// written by scripts/cell_models.py from " + options.liberty, "`timescale 1ns/1ps", ""]
    for cell in cells:
        try:
            text += model(cell) + [""]
        except ValueError as error:
            sys.exit(f"cell models: {error}")
    with open(options.output, "w") as file:
        file.write("\n".join(text))
    print(f"cell models: {len(cells)} cells written to {options.output}")


if __name__ == "__main__":
    main()
