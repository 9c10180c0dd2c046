#!/usr/bin/env python3
"""Splice the rerouted nets of a metal-only ECO into the base DEF"""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(
    description="Write the final DEF of a metal-only ECO: the base DEF with the touched nets taken from "
    "the ECO session. Fails where the session's DEF differs from the base outside those nets, or where "
    "a touched net has wire on a mask that the change holds.")
parser.add_argument("base_def", help="routed DEF of the base")
parser.add_argument("eco_def", help="DEF that the ECO session wrote")
parser.add_argument("out_def", help="final DEF to write")
parser.add_argument("--change", required=True, help="masks and touched nets that the ECO session listed")
parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
parser.add_argument("--wires", help="write each touched net's wire per layer, before and after, to this file")
args = parser.parse_args()


def fail(message):
    print(f"metal_splice: FAIL {message}")
    sys.exit(1)


# Read the change listing
masks = []
touched = set()
with open(args.change) as listing:
    for line in listing:
        kind, _, value = line.rstrip("\n").partition(" ")
        if kind == "masks":
            masks = value.split()
        elif kind == "net":
            touched.add(value)
if not masks or not touched:
    fail(f"{args.change} names no masks or no nets")

# Read the layers in their order and the layers of each via from the
# technology LEF; each DEF's VIAS section adds its own vias later
layer_order = []
via_layers = {}
widths = {}
with open(args.lef) as lef:
    via = None
    layer = None
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            via_layers[via] = set()
        elif via and len(words) >= 2 and words[0] == "LAYER":
            via_layers[via].add(words[1])
        elif via and len(words) >= 2 and words[0] == "END" and words[1] == via:
            via = None
        elif len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
            layer_order.append(layer)
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None


def read_def(path):
    """Return the lines ahead of NETS, the net records by name in order, and the lines after them"""
    with open(path) as def_file:
        lines = def_file.read().split("\n")
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        end = lines.index("END NETS", start)
    except (StopIteration, ValueError):
        fail(f"{path} has no NETS section")
    records = {}
    record = []
    for line in lines[start + 1:end]:
        record.append(line)
        if line.rstrip().endswith(";"):
            name = record[0].split()[1]
            records[name] = "\n".join(record)
            record = []
    if record:
        fail(f"{path} ends its NETS section inside a net")
    head = lines[:start]
    in_vias = False
    for line in head:
        if line.startswith("VIAS "):
            in_vias = True
        elif line == "END VIAS":
            break
        elif in_vias and line.lstrip().startswith("- "):
            name, _, rest = line.strip()[2:].partition(" ")
            via_layers[name] = {word for word in re.findall(r"[\w.]+", rest) if word in layer_order}
    units = next(int(line.split()[3]) for line in head if line.startswith("UNITS DISTANCE MICRONS"))
    return lines[start], head, records, lines[end:], units


def wire_layers(record):
    """Return the layers of a net's wires and vias, and its wire length per layer in DEF units"""
    layers = set()
    length = defaultdict(int)
    routing = re.split(r"^\s+(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) ", record, flags=re.M)[1:]
    for statement in routing:
        words = statement.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        layers.add(layer)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0])
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                length[layer] += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
        for word in words[1:]:
            if word in via_layers:
                layers |= via_layers[word]
    return layers, length


def wire_geometry(record, units):
    """Return a net's wire rectangles by layer and its vias as (name, x, y), as DEF paths draw them"""
    rects = defaultdict(list)
    vias = []
    routing = re.split(r"^\s+(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) ", record, flags=re.M)[1:]
    for statement in routing:
        tokens = re.findall(r"\(|\)|[^\s()]+", statement.replace(";", " "))
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        point = None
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
                    (x0, y0, e0), (x1, y1) = point, (x, y)
                    if (x1, y1) < (x0, y0):
                        x0, y0, x1, y1, e0, ext_lo, ext_hi = x1, y1, x0, y0, ext, ext, e0
                    else:
                        ext_lo, ext_hi = e0, ext
                    if y0 == y1:
                        rects[layer].append((x0 - ext_lo, y0 - half, x1 + ext_hi, y0 + half))
                    else:
                        rects[layer].append((x0 - half, y0 - ext_lo, x0 + half, y1 + ext_hi))
                point = (x, y, ext)
            elif token == "RECT":
                close = tokens.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
                rects[layer].append((point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                index = close + 1
            elif token == "MASK":
                index += 2
            elif token in via_layers:
                vias.append((token, point[0], point[1]))
                routing_layers = [name for name in via_layers[token] if name in widths and name != layer
                                  and name.startswith("M")]
                if routing_layers:
                    layer = routing_layers[0]
                index += 1
            else:
                fail(f"unread word {token} in a net's routing")
    return rects, vias


def covered(rects, xs, ys):
    """Return the cells of a grid that rectangles cover"""
    cells = set()
    for x0, y0, x1, y1 in rects:
        for i in range(xs.index(x0), xs.index(x1)):
            for j in range(ys.index(y0), ys.index(y1)):
                cells.add((i, j))
    return cells


def changed_layers(base_record, eco_record, units):
    """Return the layers on which two records of a net draw different metal or place different vias"""
    base_rects, base_vias = wire_geometry(base_record, units)
    eco_rects, eco_vias = wire_geometry(eco_record, units)
    layers = set()
    for layer in set(base_rects) | set(eco_rects):
        both = base_rects[layer] + eco_rects[layer]
        xs = sorted({value for rect in both for value in (rect[0], rect[2])})
        ys = sorted({value for rect in both for value in (rect[1], rect[3])})
        if covered(base_rects[layer], xs, ys) != covered(eco_rects[layer], xs, ys):
            layers.add(layer)
    for via in set(base_vias) | set(eco_vias):
        if base_vias.count(via) != eco_vias.count(via):
            layers |= via_layers[via[0]]
    return layers


print(f"metal_splice: reading {args.base_def}")
_, base_head, base_nets, base_tail, units = read_def(args.base_def)
print(f"metal_splice: reading {args.eco_def}")
eco_count, eco_head, eco_nets, eco_tail, _ = read_def(args.eco_def)

# Everything outside the nets, the cells among it, must be as in the base
for section, base_lines, eco_lines in (("head", base_head, eco_head), ("tail", base_tail, eco_tail)):
    if base_lines != eco_lines:
        line = next((index for index, (a, b) in enumerate(zip(base_lines, eco_lines)) if a != b),
                    min(len(base_lines), len(eco_lines)))
        fail(f"the ECO's DEF differs from the base in its {section}, first at line {line + 1} of that part")

# Every net that the change left alone must keep its record to the byte
missing = sorted(set(base_nets) - set(eco_nets) - touched)
added = sorted(set(eco_nets) - set(base_nets) - touched)
changed = sorted(name for name in base_nets if name not in touched and name in eco_nets
                 and base_nets[name] != eco_nets[name])
for label, names in (("lost", missing), ("gained", added), ("changed", changed)):
    if names:
        fail(f"{len(names)} held nets {label} in the ECO, first {names[0]}")
absent = sorted(touched - set(eco_nets))
if absent:
    fail(f"{len(absent)} touched nets are missing from the ECO's DEF, first {absent[0]}")

# The touched nets may change only the change's masks; a wire that they keep
# on a held mask must draw the same metal and vias as in the base
changed_masks = set()
before = defaultdict(int)
after = defaultdict(int)
per_net = []
for name in sorted(touched):
    net_lengths = []
    for records, totals in ((base_nets, before), (eco_nets, after)):
        lengths = wire_layers(records[name])[1] if name in records else {}
        for layer, value in lengths.items():
            totals[layer] += value
        net_lengths.append(lengths)
    for layer in [layer for layer in layer_order if layer in net_lengths[0] or layer in net_lengths[1]]:
        per_net.append((name, layer, net_lengths[0].get(layer, 0) / units, net_lengths[1].get(layer, 0) / units))
    layers = changed_layers(base_nets.get(name, ""), eco_nets[name], units)
    held = sorted(layers - set(masks), key=layer_order.index)
    if held:
        fail(f"net {name} changes its wire on {', '.join(held)}, which the change holds")
    changed_masks |= layers

# Write the base with the touched nets of the ECO, in the ECO's order
nets = [eco_nets[name] if name in touched else base_nets[name] for name in eco_nets]
text = "\n".join(base_head + [eco_count] + nets + base_tail)
with open(args.out_def, "w") as out:
    out.write(text)

order = [layer for layer in layer_order if layer in changed_masks]
print(f"metal_splice: {len(touched)} nets spliced ({len(set(eco_nets) - set(base_nets))} new), "
      f"{len(eco_nets) - len(touched)} held nets equal to the base")
print(f"metal_splice: masks changed {' '.join(order)}; every other mask and every cell as in the base")
for layer in [layer for layer in layer_order if layer in before or layer in after]:
    print(f"metal_splice: touched wire on {layer}: {before[layer] / units:.2f} um before, "
          f"{after[layer] / units:.2f} um after")
if args.wires:
    with open(args.wires, "w") as table:
        table.write("net\tlayer\tbefore_um\tafter_um\n")
        for name, layer, length_before, length_after in per_net:
            table.write(f"{name}\t{layer}\t{length_before:.3f}\t{length_after:.3f}\n")
print(f"metal_splice: wrote {args.out_def}")
