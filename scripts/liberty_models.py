#!/usr/bin/env python3
"""Simulation models from Liberty functions"""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
LEF_MACRO = re.compile(r'^\s*MACRO\s+(\S+)')
LEF_USE = re.compile(r'^\s*USE\s+(\w+)')
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.storage = None
        self.gating = None


def read_liberty(path, cells):
    """Pins, functions and storage of every cell in one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = pin = None
    with opener(path, "rt", errors="replace") as stream:
        for line in stream:
            # Skip the timing tables quickly
            if len(stack) > 3 and "{" not in line and "}" not in line:
                continue
            found = GROUP.match(line) if "{" in line else None
            if found:
                kind = found.group(1)
                name = found.group(2).replace('"', "").strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    pin = cell.pins.setdefault(name, {})
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    state, complement = [word.strip() for word in name.split(",")]
                    cell.storage = {"kind": kind, "state": state, "complement": complement}
                elif cell is not None and kind in ("statetable", "ff_bank", "latch_bank") and len(stack) == 3:
                    cell.storage = {"kind": kind}
                line = line[found.end():]
            found = ATTRIBUTE.match(line) if cell is not None and len(stack) <= 3 else None
            if found:
                key, value = found.groups()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.gating = value.strip()
                elif len(stack) == 3 and stack[-1] == "pin" and key in ("direction", "function", "state_function"):
                    pin[key] = value.strip()
                elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                    cell.storage[key] = value.strip()
            for _ in range(line.count("{")):
                stack.append("")
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None


def parse_function(text):
    """Tree of a Liberty Boolean function."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(found.group(1))
        position = found.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        if index >= len(tokens):
            raise ValueError(f"function '{text}' ends early")
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = ("constant", int(token))
        elif token[0].isalpha() or token[0] == "_":
            value = ("name", token)
        else:
            raise ValueError(f"unexpected {token} in '{text}'")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, exclusive())
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, both())
        return value

    tree = either()
    if index != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return tree


OPERATOR = {"and": "&", "or": "|", "xor": "^"}


def verilog(tree, names):
    """Verilog expression of a function tree, with names mapped to signals."""
    kind = tree[0]
    if kind == "constant":
        return f"1'b{tree[1]}"
    if kind == "name":
        if tree[1] not in names:
            raise ValueError(f"unknown name {tree[1]}")
        return names[tree[1]]
    if kind == "not":
        return f"(~{verilog(tree[1], names)})"
    return f"({verilog(tree[1], names)} {OPERATOR[kind]} {verilog(tree[2], names)})"


def evaluate(tree, values):
    """Value of a function tree for 0 and 1 inputs."""
    kind = tree[0]
    if kind == "constant":
        return tree[1]
    if kind == "name":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def expression(text, names):
    """Verilog for a Liberty Boolean function."""
    return verilog(parse_function(text), names)


def model(cell):
    """One module for one cell."""
    inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "output"]
    names = {name: name for name in inputs}
    lines = [f"module {cell.name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    storage = cell.storage
    if storage and storage["kind"] in ("ff", "latch"):
        state = storage["state"]
        names[state] = f"state_{state}"
        names[storage["complement"]] = f"(~state_{state})"
        lines.append(f"  reg state_{state};")
        if storage["kind"] == "ff":
            clock = expression(storage["clocked_on"], names)
            lines.append(f"  wire clock = {clock};")
            edges = ["posedge clock"]
            actions = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in storage:
                    lines.append(f"  wire {key} = {expression(storage[key], names)};")
                    edges.append(f"posedge {key}")
                    actions.append(f"if ({key}) state_{state} <= {value};")
            actions.append(f"state_{state} <= {expression(storage['next_state'], names)};")
            lines.append(f"  always @({' or '.join(edges)})")
            lines.append("    " + " else ".join(actions))
        else:
            lines.append("  always @(*)")
            lines.append(f"    if ({expression(storage['enable'], names)}) "
                         f"state_{state} <= {expression(storage['data_in'], names)};")
    elif cell.gating is not None:
        # Only the latch-based gates of the kit; the table itself is not read
        if not cell.gating.startswith("latch_posedge") or not {"CLK", "ENA", "SE"} <= set(inputs):
            raise ValueError(f"{cell.name}: clock gate of kind {cell.gating} is not modelled")
        names["IQ"] = "enabled"
        lines.append("  reg enabled;")
        lines.append("  always @(*)")
        lines.append("    if (!CLK) enabled <= ENA | SE;")
    elif storage:
        raise ValueError(f"{cell.name}: {storage['kind']} is not modelled")
    for name in outputs:
        pin = cell.pins[name]
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            raise ValueError(f"{cell.name}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def physical_cells(paths):
    """Cells of the LEF files whose pins are all supplies."""
    cells = {}
    name = None
    for path in paths:
        with open(path, errors="replace") as stream:
            for line in stream:
                found = LEF_MACRO.match(line)
                if found:
                    name = found.group(1)
                    cells[name] = True
                    continue
                if name is None:
                    continue
                found = LEF_USE.match(line)
                if found and found.group(1) not in ("POWER", "GROUND"):
                    cells[name] = False
    return sorted(name for name, empty in cells.items() if empty)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells to model")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF files, for cells without logic")
    parser.add_argument("--skip", nargs="*", default=[], help="cells already modelled elsewhere")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # Read every library
    cells = {}
    for path in arguments.liberty:
        print(f"models: reading {path}")
        read_liberty(path, cells)
    if not cells:
        print("models: no cell found", file=sys.stderr)
        return 1

    # Write one module a cell, and empty ones for taps, fillers and decaps
    skip = set(arguments.skip)
    modules = []
    failed = []
    for name in sorted(cells):
        if name in skip:
            continue
        try:
            modules.append(model(cells[name]))
        except (ValueError, KeyError) as error:
            failed.append(f"{name}: {error}")
    empty = [name for name in physical_cells(arguments.lef) if name not in cells and name not in skip]
    modules += [f"module {name} ();\nendmodule" for name in empty]
    for line in failed:
        print(f"models: {line}", file=sys.stderr)
    if failed:
        return 1

    with open(arguments.output, "w") as stream:
        stream.write("// Cell models generated by scripts/liberty_models.py from Liberty functions\n")
        stream.write("`timescale 1ns/1ps\n\n")
        stream.write("\n\n".join(modules) + "\n")
    print(f"models: {len(modules) - len(empty)} logic cells and {len(empty)} physical cells in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
