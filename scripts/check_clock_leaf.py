#!/usr/bin/env python3
"""Clock leaf check of a metal change"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Trace the clock net that a metal change gives each rewired flop back to the clock port, "
                "through buffers and inverters only. Fails on a clock gate or any other cell on the way.")
parser.add_argument("netlist", help="flat netlist of the changed layout")
parser.add_argument("change", help="listing of the metal change, with a 'pin INSTANCE PIN NET' line for each pin")
parser.add_argument("--port", default="clk", help="clock port that every leaf must come from")
args = parser.parse_args()

OUTPUTS = {"Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN"}
PASSING = re.compile(r"^(BUF|INV|HB)")


def plain(name):
    return name.replace("\\", "").strip()


# Read each net's driver and the input pin behind it
with open(args.netlist) as handle:
    text = handle.read()
drivers = {}
inputs = {}
for cell, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
    pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    if not pins:
        continue
    instance = plain(instance)
    inputs[instance] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS and net:
            drivers[net] = (instance, cell, pin)
assigns = {plain(left): plain(right) for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
if not drivers:
    sys.exit(f"check_clock_leaf: no cells read from {args.netlist}")

# Find the clock pins that the change rewired
leaves = []
with open(args.change) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 4 and words[0] == "pin" and words[2] == "CLK":
            leaves.append((plain(words[1]), plain(words[3])))
if not leaves:
    sys.exit(f"check_clock_leaf: {args.change} rewires no clock pin")

failures = 0
for flop, leaf in leaves:
    net = leaf
    path = [leaf]
    verdict = None
    while verdict is None:
        net = assigns.get(net, net)
        if net == args.port:
            verdict = "ok"
        elif net not in drivers:
            verdict = f"net {net} has no driver and is not the port {args.port}"
        else:
            instance, cell, pin = drivers[net]
            if not PASSING.match(cell):
                verdict = f"{instance} ({cell}) drives {net}, which is neither a buffer nor an inverter"
            else:
                source = inputs[instance][1].get("A")
                if source is None:
                    verdict = f"{instance} ({cell}) has no input A"
                else:
                    path.append(f"{instance} ({cell})")
                    net = source
                    path.append(net)
                    if len(path) > 200:
                        verdict = f"no end after {len(path) // 2} cells"
    if verdict == "ok":
        print(f"check_clock_leaf: ok   {flop}/CLK on {leaf}: {len(path) // 2} buffers and inverters back to "
              f"{args.port} ({' <- '.join(path[:5])}{' ...' if len(path) > 5 else ''})")
    else:
        print(f"check_clock_leaf: FAIL {flop}/CLK on {leaf}: {verdict}")
        failures += 1

print(f"check_clock_leaf: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
