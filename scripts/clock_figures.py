#!/usr/bin/env python3
"""Clock figures of a final layout"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Read the clock lines of the corner timing logs and hold the port registers' spread about the "
                "mean arrival and the clock pin slew to their bounds.")
parser.add_argument("logs", nargs="+", help="corner timing logs of the functional mode")
parser.add_argument("--port-spread", type=float, required=True, help="bound on the port registers' spread, ps")
parser.add_argument("--slew", type=float, required=True, help="bound on the clock pin slew, ps")
args = parser.parse_args()

insertion = re.compile(r"^corner_report: (\w+) at the (\w+) corner, (\d+) registers, insertion ([\d.]+) to ([\d.]+) ps, "
                       r"mean ([\d.]+), skew ([\d.]+), port registers within ([\d.]+) ps of the mean$")
slew = re.compile(r"^corner_report: (\w+) corner, clock pin slew at most ([\d.]+) ps \((\S+)\)$")

failures = 0
seen_insertion = set()
seen_slew = set()
for path in args.logs:
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"clock_figures: FAIL cannot read {path}: {error}")
    with handle:
        for line in handle:
            line = line.rstrip("\n")
            match = insertion.match(line)
            if match:
                clock, corner, count, low, high, mean, skew, spread = match.groups()
                passed = float(spread) <= args.port_spread
                failures += not passed
                seen_insertion.add((clock, corner))
                print(f"clock_figures: {'ok  ' if passed else 'FAIL'} {clock} at {corner}: {count} registers, insertion "
                      f"{low} to {high} ps, mean {mean}, skew {skew}, port registers within {spread} ps "
                      f"(bound {args.port_spread:g})")
                continue
            match = slew.match(line)
            if match:
                corner, value, pin = match.groups()
                passed = float(value) <= args.slew
                failures += not passed
                seen_slew.add(corner)
                print(f"clock_figures: {'ok  ' if passed else 'FAIL'} clock pin slew at {corner}: {value} ps at {pin} "
                      f"(bound {args.slew:g})")
            elif line.startswith("corner_report: ") and (" at the " in line and "insertion" in line or "clock pin slew" in line):
                sys.exit(f"clock_figures: FAIL unparsed line in {path}: {line}")

if not seen_insertion or not seen_slew:
    sys.exit(f"clock_figures: FAIL no clock figures in {' '.join(args.logs)}")
if ("clk", "slow") not in seen_insertion or ("clk", "fast") not in seen_insertion:
    sys.exit("clock_figures: FAIL the logs lack clk at the slow or the fast corner")
if failures:
    sys.exit(f"clock_figures: FAIL {failures} figures out of bounds")
print(f"clock_figures: PASS {len(seen_insertion)} clock and corner pairs, slew at {len(seen_slew)} corners")
