#!/usr/bin/env python3
"""Four-state Verilog models of the standard cells that a netlist instantiates,
written from the function attributes of the kit's Liberty."""

import argparse
import itertools
import re
import sys
from pathlib import Path

MODEL_NAMES = {"clock", "clock_last", "next_state", "enable", "data", "enable_latch"}
KEYWORDS = {
    "module", "macromodule", "primitive", "function", "task", "assign", "always",
    "initial", "if", "for", "case", "begin", "end", "input", "output", "inout",
    "wire", "reg", "logic", "assert", "return", "while", "repeat",
}
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


class Failure(Exception):
    pass


# Liberty groups

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(text):
    """A simple attribute ends at its semicolon or, as some of the kit's
    attributes have none, at the end of its line."""
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    position = 0

    def take():
        nonlocal position
        while tokens[position] == "\n":
            position += 1
        position += 1
        return tokens[position - 1]

    def peek():
        index = position
        while tokens[index] == "\n":
            index += 1
        return tokens[index]

    def arguments():
        if take() != "(":
            raise Failure(f"unexpected Liberty text near '{tokens[position - 1]}'")
        found = []
        while peek() != ")":
            token = take()
            if token != ",":
                found.append(token.strip('"'))
        take()
        return found

    def body(group):
        nonlocal position
        while peek() != "}":
            name = take()
            if peek() == ":":
                take()
                value = []
                while tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value).strip('"')
                continue
            args = arguments()
            if peek() == "{":
                take()
                child = Group(name, args)
                body(child)
                take()
                group.groups.append(child)
            elif peek() == ";":
                take()

    kind = take()
    group = Group(kind, arguments())
    if take() != "{":
        raise Failure(f"group {kind} has no body")
    body(group)
    return group


def read_cells(lib_files, wanted):
    cells = {}
    for lib_file in lib_files:
        text = Path(lib_file).read_text()
        for match in CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    end = match.end() - 1 + brace.end()
                    break
            else:
                raise Failure(f"{lib_file}: cell {name} is not closed")
            cells[name] = parse_group(text[match.start():end])
    return cells


# Boolean functions

def parse_function(text):
    """Liberty function to a tree of ('var', name), ('const', v), ('not', a),
    ('and', a, b), ('or', a, b) and ('xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Failure(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # Juxtaposition is an AND in Liberty.
    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise Failure(f"trailing text in function '{text}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def prime_implicants(names, tree):
    """Quine-McCluskey on the truth table; a cube is (care mask, values)."""
    count = len(names)
    full = (1 << count) - 1
    cubes = set()
    for bits in range(1 << count):
        values = {name: (bits >> index) & 1 for index, name in enumerate(names)}
        if evaluate(tree, values):
            cubes.add((full, bits))
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(cubes), 2):
            if first[0] != second[0]:
                continue
            difference = first[1] ^ second[1]
            if difference & (difference - 1) == 0:
                merged.add((first[0] & ~difference, first[1] & ~difference))
                used.update((first, second))
        primes |= cubes - used
        cubes = merged
    return sorted(primes, key=lambda cube: (-bin(cube[0]).count("1"), cube))


def verilog_function(text):
    """The sum of every prime implicant. Evaluated on four-state values it is
    exact for each cell: the output is 0 or 1 whenever the known inputs alone
    decide it, and X otherwise, which the function as written in the Liberty
    would not always give (a mux with both data inputs at 1 and an X select)."""
    tree = parse_function(text)
    names = variables(tree)
    primes = prime_implicants(names, tree)
    if not primes:
        return "1'b0"
    terms = []
    for mask, bits in primes:
        literals = []
        for index, name in enumerate(names):
            if mask >> index & 1:
                literals.append(name if bits >> index & 1 else "~" + name)
        if not literals:
            return "1'b1"
        terms.append(" & ".join(literals))
    if len(terms) == 1:
        return terms[0]
    return " | ".join(f"({term})" if " " in term else term for term in terms)


# Cell models

def pins(cell):
    found = {}
    for pin in cell.find("pin"):
        if pin.attributes.get("direction") not in ("input", "output", "internal"):
            raise Failure(f"{cell.args[0]}: pin {pin.args[0]} has no usable direction")
        for name in pin.args:
            if name in MODEL_NAMES:
                raise Failure(f"{cell.args[0]}: pin {name} clashes with a name of the model")
            found[name] = pin
    if cell.find("bus") or cell.find("bundle"):
        raise Failure(f"{cell.args[0]}: bus pins are not supported")
    return found


def header(name, outputs, inputs):
    ports = ", ".join(outputs + inputs)
    lines = [f"module {name} ({ports});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    return lines


def flop_lines(cell, ff):
    name = cell.args[0]
    for attribute in ("clear", "preset"):
        if attribute in ff.attributes:
            raise Failure(f"{name}: flops with an asynchronous {attribute} are not supported")
    state, state_inverted = ff.args
    clock = verilog_function(ff.attributes["clocked_on"])
    next_state = verilog_function(ff.attributes["next_state"])
    # An edge that only may have happened (0 to X, X to 1) leaves the state
    # alone only where the flop would load the value it already holds.
    return [
        f"  reg {state};",
        "  reg clock_last;",
        f"  wire clock = {clock};",
        f"  wire next_state = {next_state};",
        f"  wire {state_inverted} = ~{state};",
        "  always @(clock) begin",
        "    if (clock_last === 1'b0 && clock === 1'b1)",
        f"      {state} <= next_state;",
        "    else if (clock_last !== 1'b1 && clock !== 1'b0 && clock_last !== clock)",
        f"      if ({state} !== next_state) {state} <= 1'bx;",
        "    clock_last = clock;",
        "  end",
    ]


def latch_lines(cell, latch):
    name = cell.args[0]
    for attribute in ("clear", "preset"):
        if attribute in latch.attributes:
            raise Failure(f"{name}: latches with an asynchronous {attribute} are not supported")
    state, state_inverted = latch.args
    enable = verilog_function(latch.attributes["enable"])
    data = verilog_function(latch.attributes["data_in"])
    return [
        f"  reg {state};",
        f"  wire enable = {enable};",
        f"  wire data = {data};",
        f"  wire {state_inverted} = ~{state};",
        "  always @(enable or data) begin",
        "    if (enable === 1'b1)",
        f"      {state} <= data;",
        f"    else if (enable !== 1'b0 && {state} !== data)",
        f"      {state} <= 1'bx;",
        "  end",
    ]


def clock_gate_lines(cell, cell_pins):
    name = cell.args[0]
    kind = cell.attributes["clock_gating_integrated_cell"]
    if kind != "latch_posedge_precontrol":
        raise Failure(f"{name}: clock gate of type {kind} is not supported")

    def role(attribute):
        found = [pin for pin, group in cell_pins.items() if group.attributes.get(attribute) == "true"]
        return found[0] if found else None

    clock = role("clock_gate_clock_pin")
    enable = role("clock_gate_enable_pin")
    test = role("clock_gate_test_pin")
    output = role("clock_gate_out_pin")
    if None in (clock, enable, output):
        raise Failure(f"{name}: clock gate pins not found")
    enable_term = f"{enable} | {test}" if test else enable
    return [
        "  reg enable_latch;",
        f"  always @({clock} or {enable}{' or ' + test if test else ''}) begin",
        f"    if ({clock} === 1'b0)",
        f"      enable_latch <= {enable_term};",
        f"    else if ({clock} !== 1'b1 && enable_latch !== ({enable_term}))",
        "      enable_latch <= 1'bx;",
        "  end",
        f"  assign {output} = {clock} & enable_latch;",
    ]


def cell_model(cell):
    name = cell.args[0]
    cell_pins = pins(cell)
    outputs = [pin for pin, group in cell_pins.items() if group.attributes.get("direction") == "output"]
    inputs = [pin for pin, group in cell_pins.items() if group.attributes.get("direction") == "input"]
    lines = header(name, outputs, inputs)

    if "clock_gating_integrated_cell" in cell.attributes:
        lines += clock_gate_lines(cell, cell_pins)
        return lines + ["endmodule", ""]

    sequential = cell.find("ff") + cell.find("latch")
    if len(sequential) > 1 or cell.find("ff_bank") or cell.find("latch_bank"):
        raise Failure(f"{name}: more than one state element")
    if cell.find("statetable"):
        raise Failure(f"{name}: state tables are only supported in clock gates")
    for group in cell.find("ff"):
        lines += flop_lines(cell, group)
    for group in cell.find("latch"):
        lines += latch_lines(cell, group)

    for pin in outputs:
        function = cell_pins[pin].attributes.get("function")
        if function is None:
            raise Failure(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_function(function)};")
    return lines + ["endmodule", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+", help="netlists and the other Verilog sources of the simulation")
    arguments = parser.parse_args()

    defined = set()
    used = set()
    connected = set()
    for source in arguments.sources:
        text = Path(source).read_text()
        defined.update(MODULE.findall(text))
        for kind, connections in INSTANCE.findall(text):
            used.add(kind)
            if connections.strip():
                connected.add(kind)
    wanted = used - defined - KEYWORDS

    # Fillers, taps and decaps have no Liberty and no signal pins.
    cells = read_cells(arguments.liberty, wanted)
    physical = sorted(wanted - set(cells) - connected)
    missing = sorted(wanted - set(cells) - set(physical))
    if missing:
        raise Failure("no Liberty cell or Verilog module for: " + ", ".join(missing))

    lines = ["// Generated by tests/reset_x/cell_models.py from the kit's Liberty", ""]
    for name in sorted(cells):
        lines += cell_model(cells[name])
    for name in physical:
        lines += [f"module {name};", "endmodule", ""]
    Path(arguments.output).write_text("\n".join(lines))
    print(f"cell_models: {len(cells)} cells and {len(physical)} physical cells written to {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, IndexError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        sys.exit(1)
