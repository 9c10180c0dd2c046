#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)


def liberty_lines(path, wanted):
    """Yield the lines of the wanted cells of a Liberty file, continued lines joined."""
    with open_text(path) as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
    yield "library (cells) {"
    for index, (start, name) in enumerate(starts):
        if name not in wanted:
            continue
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield from text[start:end].replace("\\\n", " ").splitlines()


GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
STATETABLE = re.compile(r'^\s*statetable\s*\(([^)]*)\)\s*\{\s*table\s*:\s*"([^"]*)"')


def read_cells(path, wanted):
    """Return {cell: description} for the wanted cells of one library."""
    cells = {}
    stack = []
    cell = None
    for line in liberty_lines(path, wanted):
        table = STATETABLE.match(line)
        group = GROUP.match(line)
        if table and cell is not None:
            inputs = table.group(1).replace('"', "").split(",")[0]
            cell["statetable"] = (inputs.split(), table.group(2))
        if group:
            kind = group.group(1)
            name = group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"name": name, "pins": {}, "order": [], "ff": None,
                        "latch": None, "statetable": None, "gating": None} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
            elif cell is not None and len(stack) == 3 and kind == "pin":
                cell["pins"][name] = {}
                cell["order"].append(name)
                pin = cell["pins"][name]
            elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                cell[kind] = {"state": [part.strip() for part in name.split(",")]}
                pin = cell[kind]
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["gating"] = value
                elif len(stack) == 3 and stack[-1] in ("pin", "ff", "latch"):
                    pin[key] = value
        stack_change = line.count("{") - line.count("}")
        if group:
            stack_change -= 1
        while stack_change < 0 and stack:
            kind = stack.pop()
            stack_change += 1
            if kind == "cell" and len(stack) == 1:
                cell = None
        if stack_change > 0:
            stack.extend(["group"] * stack_change)
    return cells


TOKEN = re.compile(r'\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))')


def expression(text):
    """Translate a Liberty Boolean function into a Verilog expression."""
    tokens = []
    for name, constant, other in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("name", "1'b" + constant))
        elif other.strip():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if value in ("!",):
            return "(~" + primary() + ")"
        if value == "(":
            inner = either()
            if take()[1] != ")":
                raise ValueError("unbalanced parenthesis in " + text)
            result = "(" + inner + ")"
        elif kind == "name":
            result = value
        else:
            raise ValueError("cannot read " + text)
        while peek()[1] == "'":
            take()
            result = "(~" + result + ")"
        return result

    def exclusive():
        result = primary()
        while peek()[1] == "^":
            take()
            result = "(" + result + " ^ " + primary() + ")"
        return result

    def both():
        result = exclusive()
        while peek()[1] in ("*", "&") or peek()[0] == "name" or peek()[1] in ("(", "!"):
            if peek()[1] in ("*", "&"):
                take()
            result = "(" + result + " & " + exclusive() + ")"
        return result

    def either():
        result = both()
        while peek()[1] in ("+", "|"):
            take()
            result = "(" + result + " | " + both() + ")"
        return result

    result = either()
    if position != len(tokens):
        raise ValueError("trailing text in " + text)
    return result


# Clock gate latch: open while CLK is low, passing ENA or SE
GATING_TABLE = "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"


def clock_gate(cell, lines):
    if cell["gating"] != "latch_posedge_precontrol":
        raise ValueError(f"{cell['name']}: clock gate style {cell['gating']}")
    inputs, table = cell["statetable"]
    if re.sub(r"\s", "", table) != GATING_TABLE or inputs[0] != "CLK":
        raise ValueError(f"{cell['name']}: unexpected statetable")
    clock, enable, test = inputs
    node = [name for name, pin in cell["pins"].items() if pin.get("direction") == "internal"][0]
    # Use always_latch, which also runs at time zero. An always @* latch can
    # miss the first values of its inputs and leave the first gated edge unknown.
    lines.append(f"  reg {node};")
    lines.append("  always_latch")
    lines.append(f"    if ({clock} === 1'b0) {node} <= {enable} | {test};")
    lines.append(f"    else if ({clock} !== 1'b1 && {node} !== ({enable} | {test})) {node} <= 1'bx;")


def sequential(cell, lines):
    ff = cell["ff"]
    latch = cell["latch"]
    if ff and latch:
        raise ValueError(f"{cell['name']}: both ff and latch")
    group = ff or latch
    state, inverse = group["state"]
    for key in ("clear", "preset"):
        if key in group:
            raise ValueError(f"{cell['name']}: {key} is not modelled")
    lines.append(f"  reg {state};")
    lines.append(f"  wire {inverse} = ~{state};")
    if ff:
        # Take an edge from or to X as unknown unless the state would not change
        lines.append(f"  wire clocked = {expression(ff['clocked_on'])};")
        lines.append(f"  wire next_state = {expression(ff['next_state'])};")
        lines.append("  reg clocked_before = 1'b0;")
        lines.append("  always @(clocked) clocked_before <= clocked;")
        lines.append("  always @(posedge clocked)")
        lines.append(f"    if (clocked_before === 1'b0 && clocked === 1'b1) {state} <= next_state;")
        lines.append(f"    else if (next_state !== {state}) {state} <= 1'bx;")
    else:
        lines.append(f"  wire enabled = {expression(latch['enable'])};")
        lines.append(f"  wire data = {expression(latch['data_in'])};")
        lines.append("  always_latch")
        lines.append(f"    if (enabled === 1'b1) {state} <= data;")
        lines.append(f"    else if (enabled !== 1'b0 && data !== {state}) {state} <= 1'bx;")


def model(cell):
    ports = [name for name in cell["order"] if cell["pins"][name].get("direction") in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for name in ports:
        lines.append(f"  {cell['pins'][name]['direction']} {name};")
    if cell["gating"]:
        clock_gate(cell, lines)
    elif cell["ff"] or cell["latch"]:
        sequential(cell, lines)
    for name in ports:
        pin = cell["pins"][name]
        if pin["direction"] != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if not function:
            raise ValueError(f"{cell['name']}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(', re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def netlist_cells(path):
    with open(path) as handle:
        text = handle.read()
    return {name for name in INSTANCE.findall(text) if name not in KEYWORDS}


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells of a netlist from Liberty")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file or glob; may be repeated")
    parser.add_argument("--physical", action="append", default=[],
                        help="glob of cells without logic (taps, fill), written as empty modules")
    parser.add_argument("--elsewhere", action="append", default=[],
                        help="glob of cells modelled in other files, such as macros")
    args = parser.parse_args()

    wanted = {name for name in netlist_cells(args.netlist)
              if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.elsewhere)}
    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        sys.exit("cell_models: no Liberty file matches")

    # Read each library once, keeping the first description of a cell
    cells = {}
    for path in paths:
        for name, cell in read_cells(path, wanted - set(cells)).items():
            cells[name] = cell
    physical = sorted(name for name in wanted - set(cells)
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.physical))
    missing = sorted(wanted - set(cells) - set(physical))
    if missing:
        sys.exit(f"cell_models: not in Liberty: {' '.join(missing)}")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("// Cell models written from Liberty\n\n")
        for name in sorted(cells):
            handle.write(model(cells[name]) + "\n")
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n\n")
    print(f"cell_models: {len(cells)} cells from {len(paths)} libraries and {len(physical)} without logic"
          f" into {args.output}")


if __name__ == "__main__":
    main()
