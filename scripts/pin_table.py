#!/usr/bin/env python3
"""Signal pins of a layout as a table, and back.

  pin_table.py table LAYOUT.def TABLE.tsv [--title TEXT]
      write every signal pin of the DEF's PINS section: name, direction,
      layer, shape, status, place and orientation, in database units
  pin_table.py def TABLE.tsv OUT.def
      write a DEF that holds only those pins, for the floorplan's pin
      reference

Fails on a signal pin that it cannot read, on a table row it cannot read
and on a table with no pins.
"""
import re
import sys

PIN = re.compile(
    r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+) \+ USE (\w+)\s+\+ PORT\s+\+ LAYER (\w+) "
    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
COLUMNS = ["name", "direction", "layer", "left", "low", "right", "high", "status", "x", "y", "orientation"]


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    if not units or not design or start < 0 or end < 0:
        fail(f"{path} has no units, design or PINS section")
    rows = []
    entries = re.split(r"\n\s*(?=- )", text[start:end])[1:]
    for entry in entries:
        flat = " ".join(entry.split())
        if " + USE SIGNAL" not in flat:
            continue
        match = PIN.fullmatch(flat)
        if not match:
            fail(f"cannot read the pin '{flat[:80]}'")
        name, direction, _, layer, left, low, right, high, status, x, y, orientation = match.groups()
        rows.append([name, direction, layer, left, low, right, high, status, x, y, orientation])
    if not rows:
        fail(f"{path} has no signal pins")
    return design.group(1), units.group(1), rows


def write_table(def_path, out, title):
    design, units, rows = read_def(def_path)
    with open(out, "w") as handle:
        handle.write(f"# {title}\n" if title else "")
        handle.write(f"# written by scripts/pin_table.py from the PINS section of the floorplan's DEF\n")
        handle.write(f"# design {design}, {units} database units a micron\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in sorted(rows):
            handle.write("\t".join(row) + "\n")
    print(f"pin_table: wrote {out} with {len(rows)} signal pins of {design}")


def write_def(table, out):
    design = units = None
    rows = []
    for line in open(table):
        line = line.rstrip("\n")
        match = re.fullmatch(r"# design (\S+), (\d+) database units a micron", line)
        if match:
            design, units = match.groups()
            continue
        if line.startswith("#") or line == "\t".join(COLUMNS):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not all(re.fullmatch(r"-?\d+", f) for f in fields[3:7] + fields[8:10]):
            fail(f"cannot read the row '{line}' of {table}")
        rows.append(fields)
    if not design or not rows:
        fail(f"{table} names no design or holds no pins")
    with open(out, "w") as handle:
        handle.write(f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {design} ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {units} ;\n\nPINS {len(rows)} ;\n")
        for name, direction, layer, left, low, right, high, status, x, y, orientation in rows:
            handle.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                         f"        + LAYER {layer} ( {left} {low} ) ( {right} {high} )\n"
                         f"        + {status} ( {x} {y} ) {orientation} ;\n")
        handle.write("END PINS\n\nEND DESIGN\n")
    print(f"pin_table: wrote {out} with {len(rows)} signal pins of {design}")


def main(argv):
    if len(argv) >= 3 and argv[0] == "table":
        title = ""
        if len(argv) == 5 and argv[3] == "--title":
            title = argv[4]
        elif len(argv) != 3:
            fail("usage: pin_table.py table LAYOUT.def TABLE.tsv [--title TEXT]")
        write_table(argv[1], argv[2], title)
    elif len(argv) == 3 and argv[0] == "def":
        write_def(argv[1], argv[2])
    else:
        fail("usage: pin_table.py table LAYOUT.def TABLE.tsv [--title TEXT] | def TABLE.tsv OUT.def")


if __name__ == "__main__":
    main(sys.argv[1:])
