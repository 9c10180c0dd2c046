#!/usr/bin/env python3
"""Spare-cell table"""

import argparse
import math
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser(
    description="Place the spare-cell clusters on the rows of a floorplan and write the table that the flow "
                "creates them from.")
parser.add_argument("def_file", help="floorplan DEF of the base")
parser.add_argument("clusters", help="cluster description (TOML)")
parser.add_argument("table", help="table to write")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
FLAVOURS = ("L", "SL")
PREFIX = "spare_"


def fail(message):
    sys.exit(f"spare_table: {message}")


# Read the cell sizes
sizes = {}
for lef in LEFS:
    with open(os.path.join(platform, "lef", lef)) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
        sizes[name] = (float(width), float(height))

with open(args.clusters, "rb") as handle:
    description = tomllib.load(handle)

# Check that every cell of a cluster exists in both flavours
layout = {}
for row in ("lower", "upper"):
    layout[row] = []
    for name, cell, tie in description[row]:
        for flavour in FLAVOURS:
            if f"{cell}_ASAP7_75t_{flavour}" not in sizes:
                fail(f"{cell} has no {flavour} flavour")
        layout[row].append((name, cell, tie))

# Read the floorplan: rows, fixed cells, blockages and regions
with open(args.def_file) as handle:
    text = handle.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = []
for x, y, orientation, count, step in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    rows.append((int(y), int(x), int(x) + int(count) * int(step), int(step), orientation))
if not rows:
    fail(f"{args.def_file} has no rows")
row_height = round(sizes["INVx1_ASAP7_75t_L"][1] * dbu)
section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
fixed = []
for master, x, y, orientation in re.findall(
        r"^\s*- \S+ (\S+)(?: \+ SOURCE \w+)? \+ (?:FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
    if master not in sizes:
        fail(f"no LEF size of {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    fixed.append((int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu)))
blockages = []
if "\nBLOCKAGES" in text:
    section = text[text.index("\nBLOCKAGES"):text.index("\nEND BLOCKAGES")]
    for box in re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        blockages.append(tuple(int(value) for value in box))
regions = {}
if "\nREGIONS" in text:
    section = text[text.index("\nREGIONS"):text.index("\nEND REGIONS")]
    for name, boxes in re.findall(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section):
        values = [int(value) for value in re.findall(r"-?\d+", boxes)]
        regions[name] = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
print(f"spare_table: {args.def_file}, {len(rows)} rows, {len(fixed)} fixed cells, {len(blockages)} blockages, "
      f"{len(regions)} regions")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covered(box, boxes):
    """Area of box that a set of disjoint boxes covers."""
    area = 0
    for other in boxes:
        width = min(box[2], other[2]) - max(box[0], other[0])
        height = min(box[3], other[3]) - max(box[1], other[1])
        if width > 0 and height > 0:
            area += width * height
    return area


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Find the streets between the SRAM columns and the bands above and below them
columns = sorted((box[0], box[2]) for box in blockages)
merged = []
for left, right in columns:
    if merged and left <= merged[-1][1]:
        merged[-1] = (merged[-1][0], max(merged[-1][1], right))
    else:
        merged.append((left, right))
street_names = description.get("streets", ["west", "centre", "east"])
if len(merged) != len(street_names) + 1:
    fail(f"expected {len(street_names) + 1} SRAM columns among the blockages, found {len(merged)}")
sram_low = min(box[1] for box in blockages)
sram_high = max(box[3] for box in blockages)
core_left = min(row[1] for row in rows)
core_right = max(row[2] for row in rows)
core_low = min(row[0] for row in rows)
core_high = max(row[0] for row in rows) + row_height
streets = [(merged[index][1], merged[index + 1][0]) for index in range(len(street_names))]
south = (core_low + sram_low) / 2
north = (sram_high + core_high) / 2

# Aim the grid clusters at the bands and streets, then add the extra ones
targets = []
band_columns = description["band_columns"]
for band, y in (("south", south), ("north", north)):
    for column in range(band_columns):
        x = core_left + (core_right - core_left) * (column + 0.5) / band_columns
        targets.append((f"{band}_{column}", x, y))
street_rows = description["street_rows"]
for street, (left, right) in zip(street_names, streets):
    for row in range(street_rows):
        y = south + (north - south) * (row + 1) / (street_rows + 1)
        targets.append((f"{street}_{row}", (left + right) / 2, y))
for extra in description["extra"]:
    x, y = extra["at_um"]
    targets.append((extra["name"], x * dbu, y * dbu))
if len({name for name, _, _ in targets}) != len(targets):
    fail("cluster names repeat")

zones = [tuple(round(value * dbu) for value in zone["box_um"]) for zone in description["zone"]]
margin = round(description["region_margin_um"] * dbu)


def flavour_at(x, y):
    in_street = any(left <= x <= right for left, right in streets) and sram_low <= y <= sram_high
    in_zone = any(zone[0] <= x <= zone[2] and zone[1] <= y <= zone[3] for zone in zones)
    return "SL" if in_street or in_zone else "L"


# Index the rows and what stands on them by height
rows_at = {}
for row in rows:
    rows_at.setdefault(row[0], []).append(row)
taken = {y: [] for y in rows_at}
for box in fixed + blockages:
    for y in taken:
        if box[1] < y + row_height and y < box[3]:
            taken[y].append((box[0], box[2]))


def row_at(y, left, right):
    for _, row_left, row_right, step, orientation in rows_at.get(y, []):
        if row_left <= left and right <= row_right and (left - row_left) % step == 0:
            return orientation
    return None


def cluster_cells(x, y, flavour):
    """Cells of a cluster whose lower row starts at (x, y): name, cell, tie and box."""
    cells = []
    for index, row in enumerate(("lower", "upper")):
        left = x
        for name, cell, tie in layout[row]:
            master = f"{cell}_ASAP7_75t_{flavour}"
            width = round(sizes[master][0] * dbu)
            cells.append((name, master, tie, (left, y + index * row_height, left + width, y + (index + 1) * row_height)))
            left += width
    return cells


placed = []


def legal(cells):
    """Return the orientation of each cell, or None where a cell may not stand."""
    orientations = []
    for _, _, _, box in cells:
        orientation = row_at(box[1], box[0], box[2])
        if orientation is None:
            return None
        if any(box[0] < right and left < box[2] for left, right in taken[box[1]]):
            return None
        if any(overlaps(box, other) for other in placed):
            return None
        orientations.append(orientation)

    # Keep the whole cluster inside one lane region, clear of its edges, or clear of every region
    outline = (min(cell[3][0] for cell in cells), min(cell[3][1] for cell in cells),
               max(cell[3][2] for cell in cells), max(cell[3][3] for cell in cells))
    area = (outline[2] - outline[0] + 2 * margin) * (outline[3] - outline[1] + 2 * margin)
    inside = [name for name, boxes in regions.items() if covered(grown(outline, margin), boxes) == area]
    outside = all(covered(grown(outline, margin), boxes) == 0 for boxes in regions.values())
    if not inside and not outside:
        return None
    return orientations


# Place each cluster at the legal spot nearest its target
site = rows[0][3]
width = max(sum(round(sizes[f"{cell}_ASAP7_75t_L"][0] * dbu) for _, cell, _ in layout[row]) for row in layout)
reach = 5 * dbu
clusters = []
for name, target_x, target_y in targets:
    flavour = flavour_at(target_x, target_y)
    candidates = []
    for row_y in sorted({row[0] for row in rows}):
        centre_y = row_y + row_height
        if abs(centre_y - target_y) > reach:
            continue
        start = core_left + round((target_x - width / 2 - core_left) / site) * site
        for shift in range(-reach // site, reach // site + 1):
            x = start + shift * site
            distance = math.hypot(x + width / 2 - target_x, centre_y - target_y)
            candidates.append((distance, row_y, x))
    for distance, row_y, x in sorted(candidates):
        cells = cluster_cells(x, row_y, flavour)
        orientations = legal(cells)
        if orientations is not None:
            break
    else:
        fail(f"no legal place for cluster {name} within 5 um of ({target_x / dbu:.2f}, {target_y / dbu:.2f})")
    placed.extend(grown(cell[3], site) for cell in cells)
    clusters.append((name, flavour, cells, orientations))

# Write the table
count = sum(len(cells) for _, _, cells, _ in clusters)
slvt = sum(len(cells) for _, flavour, cells, _ in clusters if flavour == "SL")
with open(args.table, "w") as handle:
    handle.write(f"# Spare cells of {description.get('design', 'the tape-out base')}, written by scripts/spare_table.py\n")
    handle.write(f"# from {args.clusters} and the rows, taps, keep-outs and lane regions of the floorplan\n")
    handle.write("name\tcell\tflavour\tx_um\ty_um\torientation\tcluster\tinputs\n")
    for cluster, flavour, cells, orientations in clusters:
        for (name, master, tie, box), orientation in zip(cells, orientations):
            handle.write(f"{PREFIX}{cluster}_{name}\t{master}\t{flavour}\t{box[0] / dbu:.3f}\t{box[1] / dbu:.3f}\t"
                         f"{orientation}\t{cluster}\t{tie or '-'}\n")

# Measure the reach of the clusters over the rows outside the keep-outs
centres = []
for _, _, cells, _ in clusters:
    left = min(cell[3][0] for cell in cells)
    right = max(cell[3][2] for cell in cells)
    low = min(cell[3][1] for cell in cells)
    high = max(cell[3][3] for cell in cells)
    centres.append(((left + right) / 2, (low + high) / 2))
worst = 0.0
for row_y, row_left, row_right, step, _ in rows:
    for x in range(row_left, row_right, dbu):
        point = (x, row_y + row_height / 2)
        if any(box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3] for box in blockages):
            continue
        nearest = min(math.hypot(point[0] - centre[0], point[1] - centre[1]) for centre in centres)
        worst = max(worst, nearest)
print(f"spare_table: {len(clusters)} clusters, {count} cells, {slvt} of them SLVT, every row within "
      f"{worst / dbu:.1f} um of a cluster centre")
print(f"spare_table: wrote {args.table}")
