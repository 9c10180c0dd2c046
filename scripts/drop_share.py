#!/usr/bin/env python3
"""Block share of the static drop"""

import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser(
    description="Add to the worst static drop of each rail the drop along its most loaded M9 pin between chip "
                "feeds, and hold the sum to the block's share of the drop.")
parser.add_argument("ir_dir", help="folder with NET.voltage.csv and NET.current.csv of the static analysis")
parser.add_argument("def_file", help="final DEF, for the length of the pins")
parser.add_argument("--bound", type=float, required=True, help="block share of the supply, percent")
parser.add_argument("--feed-pitch", type=float, default=12.0, help="distance between chip feeds along a pin, um")
parser.add_argument("--ohm-per-um", type=float, default=0.88, help="resistance of an M9 pin, ohm per um")
parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
args = parser.parse_args()


def fail(message):
    sys.exit(f"drop_share: FAIL {message}")


# Take the pin length from the core height
with open(args.def_file) as handle:
    text = handle.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
rows = [int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
if not units or not rows:
    fail(f"no units or rows in {args.def_file}")
row_height = 0.27 * float(units.group(1))
length = (max(rows) + row_height - min(rows)) / float(units.group(1))

failures = 0
for net, ideal in (("VDD", args.supply), ("VSS", 0.0)):

    # Worst static drop at a cell pin
    worst = None
    path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                try:
                    drop = abs(float(row["Voltage"]) - ideal)
                except (KeyError, TypeError, ValueError):
                    fail(f"unparsed line in {path}: {row}")
                worst = drop if worst is None else max(worst, drop)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if worst is None:
        fail(f"no pins in {path}")

    # Current of each pin, summed over its stacks at the M8 to M9 cuts
    pins = {}
    path = os.path.join(args.ir_dir, f"{net}.current.csv")
    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            next(reader, None)
            for row in reader:
                if len(row) != 7:
                    fail(f"unparsed line in {path}: {row}")
                if row[0] == "M8" and row[3] == "M9":
                    key = round(float(row[1]), 1)
                    pins[key] = pins.get(key, 0.0) + abs(float(row[6]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not pins:
        fail(f"no M8 to M9 cuts in {path}")

    # A pin loaded evenly along its length and fed every feed pitch drops
    # most halfway between feeds
    largest = max(pins.values())
    along = largest / length * args.ohm_per_um * args.feed_pitch ** 2 / 8
    share = 100 * (worst + along) / args.supply
    passed = share <= args.bound
    failures += not passed
    print(f"drop_share: {'ok  ' if passed else 'FAIL'} {net}: static {1000 * worst:.2f} mV "
          f"({100 * worst / args.supply:.2f}%), {1000 * sum(pins.values()):.1f} mA on {len(pins)} pins, largest "
          f"{1000 * largest:.2f} mA, {1000 * along:.2f} mV along it between feeds {args.feed_pitch:g} um apart, "
          f"share {share:.2f}% (bound {args.bound:g}%)")

if failures:
    sys.exit(f"drop_share: FAIL {failures} rails over the block's share")
print("drop_share: PASS")
