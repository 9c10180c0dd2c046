#!/usr/bin/env python3
"""Floorplan picture"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(
    description="Draw the placed cells of a DEF, one colour a unit, with the SRAM outlines and labels.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
parser.add_argument("--spares", help="spare cell table; its cells are drawn in yellow with a box round each cluster")
parser.add_argument("--density", type=float, metavar="UM",
                    help="draw the cell density in squares of this size instead of the units' colours")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]


def fail(message):
    print(f"draw_floorplan: {message}", file=sys.stderr)
    sys.exit(1)


# Units by instance name prefix, with their colour and label
units = [
    ("g_lane[0].", (80, 200, 80), "lane 0"),
    ("g_lane[1].", (60, 150, 230), "lane 1"),
    ("g_lane[2].", (230, 200, 50), "lane 2"),
    ("g_lane[3].", (230, 120, 40), "lane 3"),
    ("g_lane[4].", (150, 230, 190), "lane 4"),
    ("g_lane[5].", (240, 150, 200), "lane 5"),
    ("g_pol[0].u_builder", (200, 60, 200), "builder X"),
    ("g_pol[1].u_builder", (130, 70, 220), "builder Y"),
    ("g_pol[0].u_histogram", (60, 210, 210), "hist X"),
    ("g_pol[1].u_histogram", (40, 140, 140), "hist Y"),
    ("u_regs", (220, 60, 60), "registers"),
    ("u_ingress", (170, 220, 120), "ingress"),
    ("u_bridge", (250, 160, 160), "bridge"),
]
other = (90, 90, 90)
sram_names = {f"g_lane[{lane}]": f"table {lane}" for lane in range(6)}
sram_names.update({"g_pol[0]": "histogram X", "g_pol[1]": "histogram Y"})

# Read the cell sizes
sizes = {}
for lef in lefs:
    path = os.path.join(platform, "lef", lef)
    if not os.path.exists(path):
        fail(f"missing {path}")
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
print(f"draw_floorplan: {len(sizes)} cell sizes")

# Read the die and the placed cells
die = None
units_per_micron = None
cells = []
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(args.def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, int(x) / units_per_micron, int(y) / units_per_micron, orient))
if die is None or units_per_micron is None:
    fail(f"no UNITS or DIEAREA in {args.def_file}")
if not cells:
    fail(f"no placed cells in {args.def_file}")
width_um = die[2] / units_per_micron
height_um = die[3] / units_per_micron
print(f"draw_floorplan: {len(cells)} placed cells on a die of {width_um:.3f} x {height_um:.3f} um")

# Read the spare cells and their clusters
spares = {}
clusters = {}
spare_colour = (255, 235, 0)
if args.spares:
    with open(args.spares) as handle:
        for line in handle:
            words = line.split("\t")
            if line.startswith("#") or words[0] == "name" or len(words) < 7:
                continue
            spares[words[0]] = words[6]
    if not spares:
        fail(f"no spare cells in {args.spares}")
    print(f"draw_floorplan: {len(spares)} spare cells in {args.spares}")

# Paint every cell but fill and taps in its unit's colour
scale = args.scale
width = int(width_um * scale) + 1
height = int(height_um * scale) + 1
pixels = bytearray(b"\x10\x10\x18") * (width * height)
bins = {label: {} for _, _, label in units}
bin_size = 8.0
srams = []
for name, master, x, y, orient in cells:
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master not in sizes:
        fail(f"no size for {master}")
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    if master.startswith("fakeram"):
        srams.append((name, x, y, x + cell_width, y + cell_height))
        continue
    colour = other
    if name in spares:
        colour = spare_colour
        cluster = spares[name]
        box = clusters.get(cluster, (x, y, x + cell_width, y + cell_height))
        clusters[cluster] = (min(box[0], x), min(box[1], y), max(box[2], x + cell_width), max(box[3], y + cell_height))
    for prefix, unit_colour, label in units if name not in spares else ():
        if name.startswith(prefix):
            colour = unit_colour
            key = (int((x + cell_width / 2) / bin_size), int((y + cell_height / 2) / bin_size))
            bins[label][key] = bins[label].get(key, 0) + 1
            break
    x0 = int(x * scale)
    x1 = max(x0 + 1, int((x + cell_width) * scale))
    top = height - 1 - int((y + cell_height) * scale)
    bottom = height - 1 - int(y * scale)
    for row in range(max(0, top), min(height, bottom + 1)):
        start = (row * width + x0) * 3
        pixels[start:start + (min(width, x1) - x0) * 3] = bytes(colour) * (min(width, x1) - x0)
# Paint the density of cell area over the rows in place of the units
if args.density:
    area = {}
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL", "DECAP", "fakeram")):
            continue
        cell_width, cell_height = sizes[master]
        key = (int((x + cell_width / 2) / args.density), int((y + cell_height / 2) / args.density))
        area[key] = area.get(key, 0.0) + cell_width * cell_height
    peak = max(area.values()) / args.density ** 2
    print(f"draw_floorplan: densest {args.density:g} um square holds {100 * peak:.0f}% cells")
    pixels[:] = bytearray(b"\x10\x10\x18") * (width * height)
    for (column, row), used in area.items():
        fraction = min(1.0, used / args.density ** 2)
        colour = (int(255 * min(1.0, 2 * fraction)), int(255 * min(1.0, 2 * (1 - fraction))), 40)
        x0, x1 = int(column * args.density * scale), min(width, int((column + 1) * args.density * scale))
        top = max(0, height - int((row + 1) * args.density * scale))
        bottom = min(height, height - int(row * args.density * scale))
        for line in range(top, bottom):
            start = (line * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

if len(srams) not in (6, 8):
    fail(f"found {len(srams)} SRAMs, expected 6 or 8")
lanes = len(srams) - 2
units = [unit for unit in units if not unit[0].startswith("g_lane[") or int(unit[0][7]) < lanes]

# Draw the SRAM outlines in white, two pixels wide
for _, left, bottom, right, top in srams:
    x0, x1 = int(left * scale), min(width - 1, int(right * scale))
    y0, y1 = height - 1 - int(top * scale), height - 1 - int(bottom * scale)
    for thickness in range(2):
        for x in range(x0, x1 + 1):
            for y in (y0 + thickness, y1 - thickness):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\xff\xff\xff"
        for y in range(y0, y1 + 1):
            for x in (x0 + thickness, x1 - thickness):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\xff\xff\xff"

# Draw a box round each spare cluster, a micron clear of its cells
for left, bottom, right, top in clusters.values():
    x0, x1 = max(0, int((left - 1) * scale)), min(width - 1, int((right + 1) * scale))
    y0, y1 = max(0, height - 1 - int((top + 1) * scale)), min(height - 1, height - 1 - int((bottom - 1) * scale))
    for x in range(x0, x1 + 1):
        for y in (y0, y1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(spare_colour)
    for y in range(y0, y1 + 1):
        for x in (x0, x1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(spare_colour)
if args.spares and len(clusters) == 0:
    fail(f"no spare cell of {args.spares} is placed in {args.def_file}")

# Label the SRAMs at their middles and each unit where its cells are densest
labels = []
for name, left, bottom, right, top in srams:
    owner = name.split(".u_")[0]
    labels.append(((left + right) / 2, (bottom + top) / 2, sram_names.get(owner, owner), "white"))
for _, _, label in units:
    if not bins[label]:
        fail(f"no cells of {label}")
    column, row = max(bins[label], key=lambda key: (bins[label][key], key))
    labels.append(((column + 0.5) * bin_size, (row + 0.5) * bin_size, label, "black"))

with tempfile.TemporaryDirectory() as folder:
    raw = os.path.join(folder, "floorplan.ppm")
    with open(raw, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(pixels)
    command = ["convert", raw, "-font", "DejaVu-Sans", "-pointsize", "13", "-gravity", "northwest"]
    for x, y, text, colour in labels:
        column = int(x * scale) - 4 * len(text)
        row = height - int(y * scale) - 8
        if colour == "white":
            command += ["-fill", "white", "-annotate", f"90x90+{int(x * scale) + 6}+{row - 4 * len(text)}", text]
        else:
            command += ["-fill", "white", "-undercolor", "#000000a0", "-annotate", f"+{column}+{row}", text,
                        "-undercolor", "none"]
    command.append(args.png_file)
    try:
        subprocess.run(command, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot write {args.png_file}: {error}")
print(f"draw_floorplan: wrote {args.png_file} with {len(srams)} SRAM outlines, {len(units)} units and {len(clusters)} spare clusters")
