#!/usr/bin/env python3
"""Metal change picture"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

parser = argparse.ArgumentParser(
    description="Draw a window of a metal change: cells, the spares and pins that it rewired, and the wires of "
                "the touched nets, new, kept and removed, by layer.")
parser.add_argument("def_file", help="DEF after the change")
parser.add_argument("base_def", help="DEF of the base")
parser.add_argument("change", help="listing of the change, with its net and pin lines")
parser.add_argument("png_file")
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                    help="window in microns")
parser.add_argument("--scale", type=float, default=40.0, help="pixels per micron")
parser.add_argument("--title", default="", help="caption above the picture")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
NEW = {"M1": (255, 255, 255), "M2": (255, 220, 40), "M3": (60, 220, 255), "M4": (255, 80, 255)}
KEPT = {"M1": (120, 120, 120), "M2": (140, 120, 40), "M3": (40, 110, 130), "M4": (130, 50, 130)}
HELD = (90, 150, 90)
REMOVED = (255, 60, 60)
SPARE = (255, 150, 40)
LOAD = (90, 140, 255)


def fail(message):
    print(f"draw_metal: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Read cell sizes, layer widths and the vias' layers
sizes = {}
for lef in lefs:
    master = None
    with open(os.path.join(platform, "lef", lef)) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
widths = {}
via_layers = {}
with open(tech_lef) as handle:
    layer = via = None
    for line in handle:
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            via_layers[via] = []
        elif via and len(words) >= 2 and words[0] == "LAYER":
            via_layers[via].append(words[1])
        elif via and len(words) >= 2 and words[0] == "END" and words[1] == via:
            via = None
        elif len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])

# Read the change: its touched nets and the pins it rewired
touched = set()
rewired = set()
with open(args.change) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 2 and words[0] == "net":
            touched.add(plain(words[1]))
        elif len(words) == 4 and words[0] == "pin":
            rewired.add(plain(words[1]))
if not touched:
    fail(f"{args.change} names no net")


def read_def(path):
    """Return the units, the placed cells and the wire rectangles of the touched nets by layer"""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for via_name, body in re.findall(r"^\s*- (\S+)(.*?);", text[text.find("\nVIAS"):text.find("\nEND VIAS")],
                                     re.S | re.M):
        via_layers[via_name] = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", body)[0] if "+ LAYERS" in body else []
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        cells[plain(name)] = (master, int(x) / units, int(y) / units)
    rects = defaultdict(lambda: defaultdict(set))
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in section.split("\n    - ")[1:]:
        name = plain(entry.split(None, 1)[0])
        if name not in touched:
            continue
        for statement in re.split(r"^\s+(?:\+ (?:ROUTED|FIXED)|NEW) ", entry, flags=re.M)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", statement.replace(";", " "))
            layer = tokens[0]
            point = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    index = close + 1
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    half = round(widths[layer] * units / 2)
                    ext = int(values[2]) if len(values) > 2 else half
                    if point is not None:
                        x0, y0 = min(point[0], x), min(point[1], y)
                        x1, y1 = max(point[0], x), max(point[1], y)
                        if y0 == y1:
                            rects[layer][name].add((x0 - half, y0 - half, x1 + half, y0 + half))
                        else:
                            rects[layer][name].add((x0 - half, y0 - half, x0 + half, y1 + half))
                    point = (x, y, ext)
                elif token == "RECT":
                    close = tokens.index(")", index)
                    dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
                    rects[layer][name].add((point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                    index = close + 1
                elif token in via_layers:
                    metals = [name for name in via_layers[token] if name in widths and name.startswith("M")]
                    for metal in metals:
                        half = round(widths[metal] * units / 2)
                        rects[metal][name].add((point[0] - half, point[1] - half, point[0] + half, point[1] + half))
                    others = [metal for metal in metals if metal != layer]
                    if others:
                        layer = others[0]
                    index += 1
                else:
                    index += 1
    return units, cells, rects


units, cells, rects = read_def(args.def_file)
base_units, _, base_rects = read_def(args.base_def)
if base_units != units:
    fail("the two DEFs differ in units")

# Paint the window
x_low, y_low, x_high, y_high = args.window
scale = args.scale
width = int((x_high - x_low) * scale)
height = int((y_high - y_low) * scale)
pixels = bytearray(b"\x10\x10\x18") * (width * height)


def paint(x0, y0, x1, y1, colour, outline=False):
    left = max(0, int((x0 - x_low) * scale))
    right = min(width, max(left + 1, int((x1 - x_low) * scale)))
    top = max(0, int((y_high - y1) * scale))
    bottom = min(height, max(top + 1, int((y_high - y0) * scale)))
    if left >= width or right <= 0 or top >= height or bottom <= 0:
        return
    for row in range(top, bottom):
        if outline and top < row < bottom - 1:
            for column in (left, right - 1):
                start = (row * width + column) * 3
                pixels[start:start + 3] = bytes(colour)
            continue
        start = (row * width + left) * 3
        pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)


counts = defaultdict(int)
for name, (master, x, y) in cells.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if x > x_high or y > y_high or x + cell_width < x_low or y + cell_height < y_low:
        continue
    if name in rewired:
        kind = "used spare" if name.startswith("spare_") else "rewired pin's cell"
        counts[kind] += 1
        paint(x, y, x + cell_width, y + cell_height, SPARE if kind == "used spare" else LOAD)
    else:
        paint(x, y, x + cell_width, y + cell_height, (55, 55, 65), outline=True)
for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
    for name in touched:
        after = rects[layer].get(name, set())
        before = base_rects[layer].get(name, set())
        for rect in before - after:
            if not any(other[0] <= rect[0] and other[1] <= rect[1] and other[2] >= rect[2] and other[3] >= rect[3]
                       for other in after):
                counts["removed"] += 1
                paint(*(value / units for value in rect), REMOVED)
        for rect in after:
            kept = any(other[0] <= rect[0] and other[1] <= rect[1] and other[2] >= rect[2] and other[3] >= rect[3]
                       for other in before)
            if layer not in NEW:
                colour = HELD
            else:
                colour = KEPT[layer] if kept else NEW[layer]
                counts[f"{'kept' if kept else 'new'} {layer}"] += 1
            paint(*(value / units for value in rect), colour)

# Write the picture with its legend
legend = [("used spares", SPARE), ("cells of rewired pins", LOAD), ("new M2", NEW["M2"]), ("new M3", NEW["M3"]),
          ("new M4", NEW["M4"]), ("kept M2 to M4", KEPT["M3"]), ("kept V4 and up", HELD), ("removed", REMOVED)]
with tempfile.TemporaryDirectory() as folder:
    raw = os.path.join(folder, "metal.ppm")
    with open(raw, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(pixels)
    command = ["convert", raw, "-font", "DejaVu-Sans", "-pointsize", "14", "-gravity", "northwest",
               "-background", "#101018", "-splice", "0x64"]
    if args.title:
        command += ["-fill", "white", "-annotate", "+6+4", args.title]
    for index, (label, colour) in enumerate(legend):
        command += ["-fill", "#%02x%02x%02x" % colour, "-annotate",
                    f"+{6 + 190 * (index % 4)}+{24 + 20 * (index // 4)}", label]
    command.append(args.png_file)
    try:
        subprocess.run(command, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot write {args.png_file}: {error}")
print(f"draw_metal: wrote {args.png_file}: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
