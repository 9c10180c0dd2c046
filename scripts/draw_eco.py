#!/usr/bin/env python3
"""ECO picture"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description="Mark the cells that an ECO added and removed on its placed layout.")
parser.add_argument("def_file", help="DEF after the ECO")
parser.add_argument("start_def", help="DEF before the ECO, for the places of removed cells")
parser.add_argument("summary", help="summary of the edits, with the removed cells")
parser.add_argument("png_file")
parser.add_argument("--scale", type=float, default=5.0, help="pixels per micron")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]


def fail(message):
    print(f"draw_eco: {message}", file=sys.stderr)
    sys.exit(1)


# Kinds of added cells by name, with their colour and legend
kinds = [
    (re.compile(r"^g_lane\[\d\]\.u_lane\.shift[1-6]\["), (255, 60, 60), "shift flops"),
    (re.compile(r"^rev11_cone_"), (255, 150, 60), "flop inputs"),
    (re.compile(r"^rev11_lane\d_shift_"), (255, 230, 40), "lane shift functions"),
    (re.compile(r"^rev11_scan_link_"), (60, 220, 255), "scan links"),
    (re.compile(r"^rev11_id_"), (230, 80, 255), "ID revision"),
    (re.compile(r"^rev11_"), (80, 255, 120), "repair buffers"),
]
removed_colour = (255, 255, 255)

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


# Read the die and the placed cells of a DEF
def read_def(path):
    die = None
    units = None
    cells = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if die is None or not cells:
        fail(f"no die or no placed cells in {path}")
    return [value / units for value in die], cells


die, cells = read_def(args.def_file)
_, start_cells = read_def(args.start_def)
with open(args.summary) as handle:
    removed = json.load(handle)["removed"]
print(f"draw_eco: {len(cells)} placed cells, {len(removed)} removed by the ECO")

# Paint the cells of the release dim and the SRAMs grey
scale = args.scale
width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
pixels = bytearray(b"\x10\x10\x18") * (width * height)


def paint(x, y, cell_width, cell_height, colour, grow=0.0):
    x0 = max(0, int((x - grow) * scale))
    x1 = min(width, max(x0 + 1, int((x + cell_width + grow) * scale)))
    top = max(0, height - 1 - int((y + cell_height + grow) * scale))
    bottom = min(height - 1, height - 1 - int((y - grow) * scale))
    for row in range(top, bottom + 1):
        start = (row * width + x0) * 3
        pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)


counts = {label: 0 for _, _, label in kinds}
marks = []
for name, (master, x, y) in cells.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master not in sizes:
        fail(f"no size for {master}")
    cell_width, cell_height = sizes[master]
    if master.startswith("fakeram"):
        paint(x, y, cell_width, cell_height, (45, 45, 55))
        continue
    for pattern, colour, label in kinds:
        if pattern.match(name):
            marks.append((x, y, cell_width, cell_height, colour))
            counts[label] += 1
            break
    else:
        paint(x, y, cell_width, cell_height, (70, 70, 80))

# Mark the added cells over the rest, and the removed ones where they stood
for x, y, cell_width, cell_height, colour in marks:
    paint(x, y, cell_width, cell_height, colour, grow=0.6)
for name in removed:
    if name not in start_cells:
        fail(f"removed cell {name} is not in {args.start_def}")
    master, x, y = start_cells[name]
    cell_width, cell_height = sizes[master]
    paint(x, y, cell_width, cell_height, removed_colour, grow=0.4)

# Write the legend and the picture
legend = [(label, colour, counts[label]) for _, colour, label in kinds] + [("removed", removed_colour, len(removed))]
with tempfile.TemporaryDirectory() as folder:
    raw = os.path.join(folder, "eco.ppm")
    with open(raw, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(pixels)
    command = ["convert", raw, "-font", "DejaVu-Sans", "-pointsize", "14", "-gravity", "northwest",
               "-background", "#101018", "-splice", "0x44"]
    for index, (label, colour, count) in enumerate(legend):
        text = f"{label} {count}"
        command += ["-fill", "#%02x%02x%02x" % colour, "-annotate", f"+{6 + 200 * (index % 4)}+{4 + 20 * (index // 4)}", text]
    command.append(args.png_file)
    try:
        subprocess.run(command, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot write {args.png_file}: {error}")
print(f"draw_eco: wrote {args.png_file}: " + ", ".join(f"{label} {count}" for label, _, count in legend))
