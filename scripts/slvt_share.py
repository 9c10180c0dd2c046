#!/usr/bin/env python3
"""SLVT share of cells"""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="Count the SLVT share of the standard cells in a DEF.")
parser.add_argument("def_file")
parser.add_argument("--max-percent", type=float, default=35.0, help="largest share allowed")
args = parser.parse_args()

# Count the cells by flavour, leaving out taps, fill and macros
flavours = Counter()
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
in_components = False
with open(args.def_file) as def_file:
    for line in def_file:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
        if not match:
            continue
        master = match.group(1)
        flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if flavour is None or physical.match(master):
            continue
        flavours[flavour.group(1)] += 1

total = sum(flavours.values())
if total == 0:
    sys.exit(f"slvt_share: no standard cells in {args.def_file}")
share = 100.0 * flavours["SL"] / total
print(f"slvt_share: {total} cells, " + ", ".join(f"{name}VT {count}" for name, count in sorted(flavours.items())))
print(f"slvt_share: SLVT {share:.1f}% against at most {args.max_percent:.1f}%")
if share > args.max_percent:
    print("slvt_share: FAIL")
    sys.exit(1)
print("slvt_share: PASS")
