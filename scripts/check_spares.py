#!/usr/bin/env python3
"""Spare-cell check"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(
    description="Hold the spare cells of a layout to their table: cell, place and status, tied inputs and open "
                "outputs, legal sites, no stray spare, and the reach of the clusters over the logic.")
parser.add_argument("table", help="spare-cell table")
parser.add_argument("def_file", help="layout DEF")
parser.add_argument("--reach", type=float, default=15.0, help="largest distance in um from a logic cell to a cluster")
parser.add_argument("--change", help="listing of a metal change, whose pin lines give the used spares' connections")
args = parser.parse_args()

PREFIX = "spare_"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
failures = 0


def result(item, passed, text):
    global failures
    print(f"check_spares: {'ok  ' if passed else 'FAIL'} {item}: {text}")
    failures += not passed


def listed(names, limit=5):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# Read the cell sizes and pin directions
sizes = {}
output_pins = {}
input_pins = {}
for lef in LEFS:
    with open(os.path.join(platform, "lef", lef)) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
        sizes[name] = (float(width), float(height))
        directions = re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)
        output_pins[name] = {pin for pin, direction in directions if direction == "OUTPUT"}
        input_pins[name] = {pin for pin, direction in directions if direction == "INPUT"}

# Read the table
spares = {}
with open(args.table) as handle:
    for line in handle:
        if not line.strip() or line.startswith("#") or line.startswith("name\t"):
            continue
        name, cell, flavour, x, y, orientation, cluster, inputs = line.rstrip("\n").split("\t")
        spares[name] = {"cell": cell, "flavour": flavour, "x": float(x), "y": float(y),
                        "orientation": orientation, "cluster": cluster, "inputs": inputs}
if not spares:
    sys.exit(f"check_spares: {args.table} lists no spare cells")
unknown = sorted({spare["cell"] for spare in spares.values()} - set(sizes))
if unknown:
    sys.exit(f"check_spares: no LEF for {' '.join(unknown)}")
print(f"check_spares: {len(spares)} spare cells of {args.table} in {args.def_file}")

# Read the rows, the placed instances and the nets that reach a spare
rows = []
instances = {}
pins_of = defaultdict(dict)
with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for x, y, orientation, count, step in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    rows.append((int(y), int(x), int(x) + int(count) * int(step), int(step), orientation))
section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for name, master, status, x, y, orientation in re.findall(
        r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+))?", section, re.M):
    instances[name.replace("\\", "")] = (master, status, int(x or 0), int(y or 0), orientation)
section = text[text.index("\nNETS"):text.index("\nEND NETS")]
for entry in section.split("\n    - ")[1:]:
    head = entry.split(" + ", 1)[0].split(";", 1)[0]
    if PREFIX not in head:
        continue
    net = head.split(None, 1)[0].replace("\\", "")
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        inst = inst.replace("\\", "")
        if inst.startswith(PREFIX):
            pins_of[inst][pin] = net
del text, section

# Hold every spare of the table to its cell, place, orientation and status
missing = [name for name in spares if name not in instances]
wrong = []
for name, spare in spares.items():
    if name not in instances:
        continue
    master, status, x, y, orientation = instances[name]
    if master != spare["cell"]:
        wrong.append(f"{name} is {master}, not {spare['cell']}")
    elif (x, y, orientation) != (round(spare["x"] * units), round(spare["y"] * units), spare["orientation"]):
        wrong.append(f"{name} moved from ({spare['x']:.3f}, {spare['y']:.3f}) {spare['orientation']} to "
                     f"({x / units:.3f}, {y / units:.3f}) {orientation}")
    elif status != "FIXED":
        wrong.append(f"{name} is {status or 'unplaced'}, not FIXED")
text = f"{len(spares)} spares of the table in their places, FIXED, with their cells"
if missing or wrong:
    text = "; ".join(([f"{len(missing)} missing: {listed(missing)}"] if missing else []) + wrong[:5])
result("cells", not missing and not wrong, text)

# Find no other instance under the prefix
extra = [name for name in instances if name.startswith(PREFIX) and name not in spares]
result("extra", not extra, f"{len(extra)} instances named {PREFIX}* outside the table"
       + (f": {listed(extra)}" if extra else ""))

# Read the connections that a metal change gave the spares it uses
used = defaultdict(dict)
if args.change:
    with open(args.change) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "pin" and len(words) == 4 and words[1].replace("\\", "") in spares:
                used[words[1].replace("\\", "")][words[2]] = None if words[3] == "-" else words[3].replace("\\", "")
    if not used:
        sys.exit(f"check_spares: {args.change} names no spare cell")

# Hold each used spare to the connections of the change
astray = []
for name, wanted in used.items():
    pins = pins_of.get(name, {})
    for pin in sorted(set(wanted) | set(pins)):
        if pins.get(pin) != wanted.get(pin):
            astray.append(f"{name}/{pin} is on {pins.get(pin) or 'no net'}, not {wanted.get(pin) or 'open'}")
if args.change:
    result("used", not astray, listed(astray, 3) if astray else
           f"{len(used)} spares used by the change ({listed(used, 8)}), each pin on the change's net")

# Check that the inputs sit on the cluster's tie nets and the outputs are open
loose = []
for name, spare in spares.items():
    if name not in instances or name in used:
        continue
    cell = instances[name][0]
    pins = pins_of.get(name, {})
    for pin, net in pins.items():
        if pin in output_pins.get(cell, set()):
            wanted = f"{PREFIX}{spare['cluster']}_{'high' if cell.startswith('TIEHI') else 'low'}"
            if not cell.startswith("TIE"):
                loose.append(f"{name}/{pin} drives {net}")
            elif net != wanted:
                loose.append(f"{name}/{pin} drives {net}, not {wanted}")
        else:
            wanted = f"{PREFIX}{spare['cluster']}_{spare['inputs']}"
            if net != wanted:
                loose.append(f"{name}/{pin} is on {net}, not {wanted}")
    for pin in sorted(input_pins.get(cell, set()) - set(pins)):
        loose.append(f"{name}/{pin} is open")
result("ties", not loose, listed(loose, 3) if loose else
       f"every input of the {len(spares) - len(used)} unused spares on its cluster's tie net, every output open")

# Check that each spare stands on a row site of its orientation, overlapping no other instance
row_height = round(sizes["INVx1_ASAP7_75t_L"][1] * units)
spare_rows = {instances[name][3] for name in spares if name in instances}
occupied = defaultdict(list)
for name, (master, status, x, y, orientation) in instances.items():
    if not status or master not in sizes:
        continue
    width, height = (round(value * units) for value in sizes[master])
    for row_y in spare_rows:
        if y < row_y + row_height and row_y < y + height:
            occupied[row_y].append((x, x + width, name))
illegal = []
for name in spares:
    if name not in instances:
        continue
    master, status, x, y, orientation = instances[name]
    right = x + round(sizes[master][0] * units)
    if not any(row_y == y and left <= x and right <= row_right and (x - left) % step == 0 and row_orient == orientation
               for row_y, left, row_right, step, row_orient in rows):
        illegal.append(f"{name} off the row sites")
    for left, other_right, other in occupied[y]:
        if other != name and left < right and x < other_right:
            illegal.append(f"{name} overlaps {other}")
result("sites", not illegal, listed(illegal, 3) if illegal else "every spare on a row site of its orientation, "
       "overlapping nothing")

# Count by cluster and flavour
clusters = defaultdict(Counter)
for spare in spares.values():
    clusters[spare["cluster"]][spare["flavour"]] += 1
    clusters[spare["cluster"]]["flops"] += spare["cell"].startswith("SDF")
for cluster, counts in clusters.items():
    flavours = ", ".join(f"{counts[flavour]} {flavour}" for flavour in ("L", "SL") if counts[flavour])
    print(f"check_spares:   {cluster:15s} {flavours} ({counts['flops']} flops)")
totals = Counter(spare["flavour"] for spare in spares.values())
print(f"check_spares:   {len(clusters)} clusters, {len(spares)} cells: {totals['L']} L and {totals['SL']} SL")

# Measure the reach of the clusters: the largest distance from a logic cell to the nearest cluster centre
centres = []
for cluster in clusters:
    boxes = []
    for spare in spares.values():
        if spare["cluster"] == cluster:
            width, height = sizes[spare["cell"]]
            boxes.append((spare["x"], spare["y"], spare["x"] + width, spare["y"] + height))
    centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                    (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2, cluster))
worst = (0.0, "", "")
logic = 0
for name, (master, status, x, y, orientation) in instances.items():
    if not status or name.startswith(PREFIX) or PHYSICAL.match(master) or master not in sizes:
        continue
    if master.startswith("fakeram"):
        continue
    width, height = sizes[master]
    cell_x = x / units + width / 2
    cell_y = y / units + height / 2
    distance, cluster = min((math.hypot(cell_x - centre_x, cell_y - centre_y), cluster)
                            for centre_x, centre_y, cluster in centres)
    logic += 1
    if distance > worst[0]:
        worst = (distance, name, cluster)
result("reach", logic > 0 and worst[0] <= args.reach,
       f"{logic} logic cells, the farthest {worst[0]:.1f} um from a cluster ({worst[1]} to {worst[2]}), "
       f"limit {args.reach:.1f} um")

print(f"check_spares: {'FAIL, ' + str(failures) + ' items' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
