#!/usr/bin/env python3
"""Static drop map"""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(
    description="Summarize the sign-off static drop per rail and the current per power stack, and draw the drop map.")
parser.add_argument("ir_dir", help="folder with NET.voltage.csv and NET.current.csv of each supply net")
parser.add_argument("def_file", help="final DEF, for the die and the SRAM outlines")
parser.add_argument("--png", help="picture of the drop of both rails")
parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent, the top of the colour scale")
args = parser.parse_args()


def fail(message):
    print(f"drop_map: {message}", file=sys.stderr)
    sys.exit(1)


# Read the die and the SRAM outlines
die = None
srams = []
units = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers
        elif "fakeram_256x128" in line and "FIXED" in line:
            match = re.search(r"-\s+(\S+)\s+fakeram_256x128\s+\+\s+FIXED\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
            if match:
                srams.append((match.group(1).replace("\\", ""), float(match.group(2)), float(match.group(3))))
if units is None or die is None:
    fail(f"no UNITS or DIEAREA in {args.def_file}")
if len(srams) not in (6, 8):
    fail(f"found {len(srams)} SRAMs in {args.def_file}, expected 6 or 8")
die_width = die[2] / units
die_height = die[3] / units
sram_width = 16.72
sram_height = 84.0
outlines = [(name, x / units, y / units, x / units + sram_width, y / units + sram_height) for name, x, y in srams]
outlines.sort(key=lambda outline: outline[1])
print(f"drop_map: die {die_width:.3f} x {die_height:.3f} um, {len(outlines)} SRAMs")


def region(x, y):
    """Name the part of the floorplan that holds a point."""
    for name, left, bottom, right, top in outlines:
        if left <= x <= right and bottom <= y <= top:
            return "over " + name.split(".u_")[0]
    bottom = outlines[0][2]
    top = outlines[0][4]
    if y < bottom:
        return "south band"
    if y > top:
        return "north band"
    for index in range(len(outlines) - 1):
        if outlines[index][3] < x < outlines[index + 1][1]:
            return f"street between {outlines[index][0].split('.u_')[0]} and {outlines[index + 1][0].split('.u_')[0]}"
    return "core edge"


# Read the voltage at every cell pin of both rails
cell = 1.0
columns = int(die_width / cell) + 1
rows = int(die_height / cell) + 1
maps = {}
for net, ideal in (("VDD", args.supply), ("VSS", 0.0)):
    path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
    if not os.path.exists(path):
        fail(f"missing {path}")
    grid = [[0.0] * columns for _ in range(rows)]
    worst = (-1.0, None)
    total = 0.0
    count = 0
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(float(row["Voltage"]) - ideal)
            except (KeyError, ValueError):
                fail(f"unparsed line in {path}: {row}")
            column = min(columns - 1, int(x / cell))
            line = min(rows - 1, int(y / cell))
            grid[line][column] = max(grid[line][column], drop)
            total += drop
            count += 1
            if drop > worst[0]:
                worst = (drop, (row["Instance"], x, y))
    if count == 0:
        fail(f"no pins in {path}")
    maps[net] = grid
    drop, (instance, x, y) = worst
    print(f"drop_map: {net} worst {drop * 1000:.2f} mV ({100 * drop / args.supply:.2f}%) at {instance} "
          f"({x:.1f}, {y:.1f}) {region(x, y)}, mean {1000 * total / count:.2f} mV over {count} pins")

# Sum the current of each stack at its top cut, M8 to M9, and of each strap
for net in ("VDD", "VSS"):
    path = os.path.join(args.ir_dir, f"{net}.current.csv")
    if not os.path.exists(path):
        fail(f"missing {path}")
    stacks = []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            if len(row) != 7:
                fail(f"unparsed line in {path}: {row}")
            if row[0] == "M8" and row[3] == "M9":
                stacks.append((abs(float(row[6])), float(row[1]), float(row[2])))
    if not stacks:
        fail(f"no M8 to M9 cuts in {path}")
    straps = {}
    for current, x, y in stacks:
        straps.setdefault(round(x, 1), []).append(current)
    stacks.sort(reverse=True)
    total = sum(current for current, _, _ in stacks)
    top_current, top_x, top_y = stacks[0]
    print(f"drop_map: {net} {len(stacks)} stacks on {len(straps)} straps carry {total * 1000:.1f} mA, "
          f"mean {1e6 * total / len(stacks):.1f} uA, largest {1e6 * top_current:.1f} uA at ({top_x:.1f}, {top_y:.1f}) "
          f"{region(top_x, top_y)}")
    for x in sorted(straps):
        currents = straps[x]
        print(f"drop_map: {net} strap at x {x:6.1f}: {len(currents)} stacks, {1000 * sum(currents):.2f} mA, "
              f"largest {1e6 * max(currents):.1f} uA")

if not args.png:
    sys.exit(0)


# Colour a drop from dark blue at zero through green and yellow to red at the limit
def colour(drop):
    share = min(1.0, drop / (args.limit / 100 * args.supply))
    stops = [(0.0, (20, 20, 90)), (0.33, (30, 140, 200)), (0.5, (60, 190, 90)), (0.75, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if share <= right:
            weight = (share - left) / (right - left)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low, high))
    return stops[-1][1]


# Draw both rails side by side, north up, with the SRAM outlines in white
scale = 4
gap = 12
width = 2 * columns * scale + gap
height = rows * scale
pixels = bytearray([255]) * (width * height * 3)
for panel, net in enumerate(("VDD", "VSS")):
    offset = panel * (columns * scale + gap)
    for line in range(rows):
        for column in range(columns):
            red, green, blue = colour(maps[net][line][column])
            for dy in range(scale):
                y = height - 1 - (line * scale + dy)
                for dx in range(scale):
                    index = (y * width + offset + column * scale + dx) * 3
                    pixels[index:index + 3] = bytes((red, green, blue))
    for _, left, bottom, right, top in outlines:
        x0, x1 = int(left * scale), int(right * scale)
        y0, y1 = height - 1 - int(top * scale), height - 1 - int(bottom * scale)
        for x in range(x0, x1 + 1):
            for y in (y0, y1):
                index = (y * width + offset + x) * 3
                pixels[index:index + 3] = b"\xff\xff\xff"
        for y in range(y0, y1 + 1):
            for x in (x0, x1):
                index = (y * width + offset + x) * 3
                pixels[index:index + 3] = b"\xff\xff\xff"

# Write the picture and label it
with tempfile.TemporaryDirectory() as folder:
    raw = os.path.join(folder, "drop.ppm")
    with open(raw, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(pixels)
    limit_mv = args.limit / 100 * args.supply * 1000
    command = ["convert", raw, "-gravity", "north", "-background", "white", "-splice", "0x22",
               "-font", "DejaVu-Sans", "-pointsize", "14", "-annotate", f"+{-(columns * scale + gap) // 2}+3", "VDD",
               "-annotate", f"+{(columns * scale + gap) // 2}+3", "VSS",
               "-gravity", "south", "-splice", "0x22",
               "-annotate", "+0+3", f"static drop, dark blue 0 to red {limit_mv:.0f} mV ({args.limit:g}%)",
               args.png]
    try:
        subprocess.run(command, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot write {args.png}: {error}")
print(f"drop_map: wrote {args.png}")
