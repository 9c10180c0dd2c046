#!/usr/bin/env python3
"""Clock figures of a final layout"""

import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser(
    description="Read the clock lines of the corner timing logs and hold the port registers' spread about the "
                "mean arrival and the clock pin slew to their bounds, and the mean arrival of each clock to a "
                "reference release's.")
parser.add_argument("logs", nargs="+", help="corner timing logs of the functional mode")
parser.add_argument("--port-spread", type=float, required=True, help="bound on the port registers' spread, ps")
parser.add_argument("--slew", type=float, required=True, help="bound on the clock pin slew, ps")
parser.add_argument("--insertion", help="reference mean arrival of each clock at each corner (TOML)")
parser.add_argument("--insertion-tolerance", type=float, help="largest distance of a mean from its reference, ps")
args = parser.parse_args()

# Read the reference means
reference = {}
if args.insertion:
    if args.insertion_tolerance is None:
        sys.exit("clock_figures: FAIL --insertion needs --insertion-tolerance")
    try:
        with open(args.insertion, "rb") as handle:
            tables = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"clock_figures: FAIL cannot read {args.insertion}: {error}")
    for clock, corners in tables.items():
        if not isinstance(corners, dict) or not corners:
            sys.exit(f"clock_figures: FAIL {args.insertion}: {clock} is not a table of corners")
        for corner, mean in corners.items():
            if isinstance(mean, bool) or not isinstance(mean, (int, float)):
                sys.exit(f"clock_figures: FAIL {args.insertion}: {clock} at {corner} is not a number of ps")
            reference[(clock, corner)] = float(mean)
    if not reference:
        sys.exit(f"clock_figures: FAIL {args.insertion} holds no reference means")
elif args.insertion_tolerance is not None:
    sys.exit("clock_figures: FAIL --insertion-tolerance needs --insertion")

insertion = re.compile(r"^corner_report: (\w+) at the (\w+) corner, (\d+) registers, insertion ([\d.]+) to ([\d.]+) ps, "
                       r"mean ([\d.]+), skew ([\d.]+), port registers within ([\d.]+) ps of the mean$")
slew = re.compile(r"^corner_report: (\w+) corner, clock pin slew at most ([\d.]+) ps \((\S+)\)$")

failures = 0
insertion_failures = 0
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

                # Compare the mean with the reference release
                if args.insertion:
                    if (clock, corner) not in reference:
                        print(f"clock_figures: note {clock} at {corner}: mean {mean} ps, no reference")
                        continue
                    expected = reference[(clock, corner)]
                    distance = round(abs(float(mean) - expected), 1)
                    passed = distance <= args.insertion_tolerance
                    message = (f"{clock} at {corner}: mean {mean} ps, reference {expected:.1f} ps, {distance:.1f} ps "
                               f"apart (tolerance {args.insertion_tolerance:g})")
                    insertion_failures += not passed
                    print(f"clock_figures: {'ok  ' if passed else 'FAIL'} {message}")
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

# Name every reference pair that the logs lack
for clock, corner in sorted(set(reference) - seen_insertion):
    insertion_failures += 1
    print(f"clock_figures: FAIL {clock} at {corner}: in {args.insertion} but not in the logs")

if insertion_failures:
    sys.exit(f"clock_figures: FAIL {failures} figures out of bounds, {insertion_failures} of {len(reference)} "
             f"reference means off or missing")
if failures:
    sys.exit(f"clock_figures: FAIL {failures} figures out of bounds")
checked = f", {len(reference)} means within {args.insertion_tolerance:g} ps of {args.insertion}" if reference else ""
print(f"clock_figures: PASS {len(seen_insertion)} clock and corner pairs, slew at {len(seen_slew)} corners{checked}")
