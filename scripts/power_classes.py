#!/usr/bin/env python3
"""Logic power by class, unit, flavour and clock gate"""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser(
    description="Split the logic power of a sign-off run by the kind of each cell, taken from the layout stage "
                "that first holds it, its name and its cell, and tabulate it by unit, by threshold voltage, by "
                "instance, by clock gate and over the free-running registers.")
parser.add_argument("run", help="output folder of a sign-off run that ran power")
parser.add_argument("limits", help="limits file with [power] macro_mw")
parser.add_argument("--build", required=True, help="build folder of the layout stages, such as build/l6")
parser.add_argument("--spares", required=True, help="spare table of the layout")
parser.add_argument("--split", help="register power at the clock pin, written by scripts/power_split.tcl")
parser.add_argument("--text", help="write the tables to this file")
parser.add_argument("--json", help="write the tables to this file as JSON")
parser.add_argument("--free-running", type=int, default=25, help="free-running register groups in the text")
args = parser.parse_args()

STAGES = ["floorplan", "place", "repair", "cts", "cts_repair", "route", "eco", "eco_shift", "finish", "final"]
REPAIRS = {"repair", "cts_repair", "route", "eco", "eco_shift"}
SEQUENTIAL = r"(ASYNC_DFF|DFF|SDF|DHL|DLL)"
BUFFER = r"(BUF|INV|CKINV|HB)"
LOGIC = r"(?!ASYNC_DFF|DFF|SDF|DHL|DLL|ICG|TIE|FILLER|TAPCELL|DECAP)"

# Classes in the order of the tables
CLASSES = {
    "clock_buffers": "clock buffers and inverters",
    "clock_gates": "clock gates",
    "register_clock": "registers, clock pins",
    "register_data": "registers, data",
    "registers": "registers, clock pins and data",
    "synthesis": "combinational logic of synthesis",
    "hold": "hold repair",
    "electrical": "electrical repair",
    "timing": "timing repair",
    "scan_enable": "scan enable tree",
    "spares": "spare cells",
    "ties": "tie cells",
    "physical": "physical cells",
}
LABELS = dict(CLASSES, sram="SRAMs")

# Stage, name and cell of each kind of cell, and the command that adds it.
# The rebuffers of placement come from the repair_design run of timing-driven
# placement, so they count as electrical repair, and those of later stages
# from repair_timing.
RULES = [
    ({"synth"}, r".", r"ICG", "clock_gates", "synthesis"),
    ({"synth"}, r".", SEQUENTIAL, "registers", "synthesis"),
    ({"synth"}, r".", r"TIE(HI|LO)", "ties", "synthesis"),
    ({"synth"}, r".", LOGIC, "synthesis", "synthesis"),
    ({"floorplan"}, r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_", r"TAPCELL", "physical", "tapcell"),
    ({"place"}, r"rebuffer\d+$", BUFFER, "electrical", "global_placement -timing_driven"),
    ({"place"}, r"scan_enable_\d+_\d+_buffer$", BUFFER, "scan_enable", "scan stitch"),
    ({"place"}, r"scan_lockup_\d+_\d+$", SEQUENTIAL, "registers", "scan stitch"),
    ({"cts"}, r"clkbuf_\S+$", BUFFER, "clock_buffers", "clock_tree_synthesis"),
    ({"cts"}, r"sram_clock_\w+_driver$", BUFFER, "clock_buffers", "SRAM clock drivers"),
    ({"cts"}, r"\S*_(leaf_\d+|root|pad)\d+$", BUFFER, "clock_buffers", "clock trees built by hand and root pads"),
    ({"eco"}, r"\S*_routed_pad\d+$", BUFFER, "clock_buffers", "root pads after routing"),
    ({"cts_repair"}, r"(input|output)\d+$", BUFFER, "electrical", "buffer_ports"),
    (REPAIRS, r"(load_slew|wire|fanout|max_cap|max_length)\d+$", BUFFER, "electrical", "repair_design"),
    (REPAIRS, r"(rebuffer|split)\d+$", BUFFER, "timing", "repair_timing"),
    (REPAIRS, r"(remap|clone)\d+$", LOGIC, "timing", "repair_timing"),
    (REPAIRS, r"hold\d+$", BUFFER, "hold", "hold repair"),
    ({"finish"}, r"FILLER_", r"FILLER", "physical", "filler_placement"),
]
RULES = [(stages, re.compile(name), re.compile(cell), kind, command) for stages, name, cell, kind, command in RULES]


def fail(message):
    print(f"power_classes: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def read_rows(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def milliwatts(row, names):
    try:
        return sum(float(row[name]) for name in names) * 1e3
    except (KeyError, TypeError, ValueError):
        fail(f"unparsed row {row}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def base_name(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "[*]", name)


def unit_of(name):
    match = re.match(r"(g_\w+\[\d+\]\.\w+|u_\w+)\.", name)
    return match.group(1) if match else "top-level cells"


# Report and limits
report = read_json(f"{args.run}/report.json")
figures = report.get("figures", {})
for name in ("power_mw", "macro_power_mw"):
    if name not in figures:
        fail(f"{args.run}/report.json has no figure {name}")
design = report.get("top", "rabaul_hdm")
try:
    with open(args.limits, "rb") as handle:
        allowance = tomllib.load(handle).get("power", {}).get("macro_mw", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {args.limits}: {error}")
if not allowance:
    fail(f"{args.limits} has no [power] macro_mw")

# Instances of the run
path = f"{args.run}/power/instances.tsv"
instances = {}
for row in read_rows(path):
    instances[row["instance"]] = {"cell": row["cell"], "dynamic": milliwatts(row, ("internal_w", "switching_w")),
                                  "leakage": milliwatts(row, ("leakage_w",)), "total": milliwatts(row, ("total_w",))}
if not instances:
    fail(f"{path} has no instances")
print(f"power_classes: {len(instances)} instances in {path}")

# Spare cells
spares = set()
try:
    with open(args.spares) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "name" or not line.strip():
                continue
            spares.add(fields[0])
except OSError as error:
    fail(f"cannot read {args.spares}: {error}")
if not spares:
    fail(f"{args.spares} lists no spare cells")
print(f"power_classes: {len(spares)} spare cells in {args.spares}")

# Instances of each stage, the synthesis netlist first
first_stage = {}
path = f"{args.build}/synth/{design}.v"
statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
try:
    with open(path) as handle:
        for line in handle:
            match = statement.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                first_stage.setdefault(match.group(2).lstrip("\\"), "synth")
except OSError as error:
    fail(f"cannot read {path}: {error}")
if not first_stage:
    fail(f"{path} has no instances")
print(f"power_classes: synth has {len(first_stage)} instances")
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
final_stage = set()
for stage in STAGES:
    path = f"{args.build}/{stage}/{design}.def"
    names = set()
    expected = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    expected = int(line.split()[1])
                    continue
                if expected is None:
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                match = component.match(line)
                if match:
                    names.add(unescape(match.group(1)))
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the components of {path}: {error}")
    if expected is None or len(names) != expected:
        fail(f"{path}: read {len(names)} components, the DEF declares {expected}")
    added = 0
    for name in names:
        if name not in first_stage:
            first_stage[name] = stage
            added += 1
    print(f"power_classes: {stage} has {len(names)} components, {added} of them new")
    final_stage = names

# Class of each instance
unplaced = []
commands = collections.Counter()
for name, instance in instances.items():
    cell = instance["cell"]
    stage = first_stage.get(name)
    instance["stage"] = stage
    if cell in allowance:
        instance["class"], command = "sram", "synthesis"
    elif name in spares:
        instance["class"], command = "spares", "spare table"
    elif stage is None:
        unplaced.append(f"{name} ({cell}) is in no stage of {args.build}")
        continue
    else:
        for stages, name_rule, cell_rule, kind, command in RULES:
            if stage in stages and name_rule.match(name) and cell_rule.match(cell):
                instance["class"] = kind
                break
        else:
            unplaced.append(f"{name} ({cell}), new in {stage}, fits no class")
            continue
    commands[(stage, command, instance["class"])] += 1
if unplaced:
    for text in unplaced[:20]:
        print(f"power_classes: FAIL {text}", file=sys.stderr)
    fail(f"{len(unplaced)} of {len(instances)} instances fit no class")
if final_stage != set(instances):
    fail(f"{args.run} and {args.build}/final differ in {len(final_stage ^ set(instances))} instances")
print("power_classes: every instance has a class")

# Clock pin split of the registers
split = {}
if args.split:
    for row in read_rows(args.split):
        name = row.get("instance")
        if name not in instances:
            fail(f"{args.split}: {name} is not an instance of the run")
        whole = milliwatts(row, ("total_w",))
        if abs(whole - instances[name]["total"]) > 1e-9 + 1e-6 * abs(whole):
            fail(f"{args.split}: {name} draws {whole:.6g} mW, the run {instances[name]['total']:.6g} mW")
        split[name] = {"pin": row["clock_pin"], "clock": milliwatts(row, ("clock_internal_w", "clock_switching_w"))}
    sequential = {name for name, instance in instances.items() if re.match(SEQUENTIAL, instance["cell"])}
    if set(split) != sequential:
        fail(f"{args.split} and the run's sequential cells differ in {len(set(split) ^ sequential)} instances")
    print(f"power_classes: {len(split)} registers split at the clock pin from {args.split}")

# Netlist of the run
path = f"{args.run}/layout/final.v"
try:
    with open(path) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {path}: {error}")
ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
connections = {}
loads = collections.defaultdict(list)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    pins = {port: net.lstrip("\\") for port, net in pin.findall(body)}
    connections[name] = pins
    for port, net in pins.items():
        loads[net].append((name, port))
logic_names = {name for name, instance in instances.items() if instance["class"] != "physical"}
if not logic_names <= set(connections):
    fail(f"{path} lacks {len(logic_names - set(connections))} instances of the run")
print(f"power_classes: {len(connections)} instances in {path}")

# Workload activity of every pin
path = f"{args.run}/activity/activity.tcl"
activity = {}
line_rule = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
try:
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = line_rule.match(line)
            if not match:
                fail(f"{path}: unparsed line {line.strip()}")
            activity[unescape(match.group(1))] = float(match.group(2))
except (OSError, ValueError) as error:
    fail(f"cannot read {path}: {error}")
print(f"power_classes: {len(activity)} pin activities in {path}")


def density(name, port):
    key = f"{name}.{port}"
    if key not in activity:
        fail(f"{path} has no activity for {key}")
    return activity[key]


# Clock trees, traced through buffers and inverters from each gate and port
def kind_of(name):
    if name not in instances:
        return "other"
    cell = instances[name]["cell"]
    klass = instances[name]["class"]
    if klass == "clock_gates":
        return "gate"
    if klass == "clock_buffers":
        return "buffer"
    if klass == "sram":
        return "sram"
    if re.match(SEQUENTIAL, cell):
        return "register"
    return "other"


def tree_below(net):
    found = {"buffer": [], "gate": [], "register": [], "sram": [], "other": []}
    front = [net]
    while front:
        net = front.pop()
        for name, port in loads.get(net, []):
            kind = kind_of(name)
            if kind == "buffer" and port == "A":
                found["buffer"].append(name)
                front.append(connections[name]["Y"])
            elif kind in ("gate", "register") and port == "CLK" or kind == "sram" and port == "clk":
                found[kind].append(name)
            elif not (kind == "buffer" and port == "Y" or kind == "gate" and port == "GCLK"):
                found["other"].append(f"{name}/{port}")
    return found


roots = {}
for port in sorted(ports):
    if loads.get(port) and any(kind_of(name) in ("buffer", "gate", "register") for name, _ in loads[port]):
        below = tree_below(port)
        if below["register"] or below["gate"]:
            roots[port] = below
if not roots:
    fail(f"{args.run}/layout/final.v has no clock port")
for port in roots:
    if not activity.get(port):
        fail(f"{path} has no activity for the clock port {port}")
domain = {}
gate_trees = {}
pending = list(roots.items())
while pending:
    root, below = pending.pop()
    for name in below["register"] + below["sram"]:
        domain[name] = root
    for gate in below["gate"]:
        domain[gate] = root
        gate_trees[gate] = tree_below(connections[gate]["GCLK"])
        pending.append((root, gate_trees[gate]))

# Unit of each clock buffer, from the sinks that its net feeds
for name, instance in instances.items():
    if instance["class"] == "clock_buffers":
        below = tree_below(connections[name]["Y"])
        units = {unit_of(sink) for kind in ("register", "gate", "sram") for sink in below[kind]}
        for gate in below["gate"]:
            units |= {unit_of(sink) for kind in ("register", "sram") for sink in gate_trees[gate][kind]}
        instance["unit"] = units.pop() if len(units) == 1 else "clock tree (shared)"
    else:
        instance["unit"] = unit_of(name)


def add(table, key, instance, dynamic=None, leakage=None):
    entry = table.setdefault(key, {"cells": 0, "dynamic_mw": 0.0, "leakage_mw": 0.0})
    entry["cells"] += 1
    entry["dynamic_mw"] += instance["dynamic"] if dynamic is None else dynamic
    entry["leakage_mw"] += instance["leakage"] if leakage is None else leakage


# Power by class
classes = {}
sram = {"cells": 0, "dynamic_mw": 0.0, "leakage_mw": 0.0}
for name, instance in instances.items():
    klass = instance["class"]
    if klass == "sram":
        add({"sram": sram}, "sram", instance)
    elif klass == "registers" and split:
        clock = split[name]["clock"]
        add(classes, "register_clock", instance, clock, 0.0)
        add(classes, "register_data", instance, instance["dynamic"] - clock)
    else:
        add(classes, klass, instance)
classes = {key: classes[key] for key in CLASSES if key in classes}
logic = sum(entry["dynamic_mw"] + entry["leakage_mw"] for entry in classes.values())
sram_model = sram["dynamic_mw"] + sram["leakage_mw"]
sram_allowance = sum(allowance[instance["cell"]] for instance in instances.values() if instance["class"] == "sram")
for entry in classes.values():
    entry["total_mw"] = entry["dynamic_mw"] + entry["leakage_mw"]
    entry["share_pct"] = 100.0 * entry["total_mw"] / logic

# The classes must add up to the figures of the report
total = logic + sram_model + sram_allowance
if abs(total - figures["power_mw"]) > 0.01:
    fail(f"classes add up to {total:.3f} mW with the SRAMs, the report gives {figures['power_mw']:.3f} mW")
if abs(logic - (figures["power_mw"] - figures["macro_power_mw"])) > 0.01:
    fail(f"logic classes add up to {logic:.3f} mW, the report gives "
         f"{figures['power_mw'] - figures['macro_power_mw']:.3f} mW beside the SRAMs")
print(f"power_classes: classes add up to {total:.3f} mW, the report gives {figures['power_mw']:.3f} mW")

# Power by unit and by flavour
units = {}
flavours = {}
for name, instance in instances.items():
    if instance["class"] == "sram":
        units.setdefault(instance["unit"], {"cells": 0, "dynamic_mw": 0.0, "leakage_mw": 0.0})
        units[instance["unit"]]["sram_model_mw"] = units[instance["unit"]].get("sram_model_mw", 0.0) + instance["total"]
        continue
    if instance["class"] == "physical":
        continue
    add(units, instance["unit"], instance)
    match = re.search(r"_(R|L|SL)$", instance["cell"])
    if not match:
        fail(f"{name} ({instance['cell']}) has no threshold flavour")
    add(flavours, match.group(1), instance)
for table in (units, flavours):
    for entry in table.values():
        entry["total_mw"] = entry["dynamic_mw"] + entry["leakage_mw"]
        entry["share_pct"] = 100.0 * entry["total_mw"] / logic
units = dict(sorted(units.items(), key=lambda item: -item[1]["total_mw"]))
flavours = {key: flavours.get(key, {"cells": 0, "dynamic_mw": 0.0, "leakage_mw": 0.0, "total_mw": 0.0,
                                    "share_pct": 0.0}) for key in ("R", "L", "SL")}

# Largest consumers
largest = sorted((name for name, instance in instances.items() if instance["class"] != "sram"),
                 key=lambda name: -instances[name]["total"])[:50]
largest = [{"instance": name, "cell": instances[name]["cell"], "class": instances[name]["class"],
            "unit": instances[name]["unit"], "total_mw": instances[name]["total"]} for name in largest]


def names_by_base(names):
    counts = collections.Counter(base_name(name) for name in names)
    return dict(sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def clock_part(name):
    return split[name]["clock"] if name in split else None


# Clock gates
gates = []
for gate, below in sorted(gate_trees.items()):
    opened = density(gate, "GCLK") / density(gate, "CLK")
    clock = instances[gate]["total"] + sum(instances[name]["total"] for name in below["buffer"])
    if split:
        clock += sum(clock_part(name) for name in below["register"])
    gates.append({"instance": gate, "unit": instances[gate]["unit"], "clock": domain.get(gate),
                  "open_pct": 100.0 * opened, "registers": len(below["register"]), "gates": below["gate"],
                  "srams": below["sram"], "buffers": len(below["buffer"]), "other_loads": below["other"],
                  "clock_mw": clock if split else None, "names": names_by_base(below["register"])})

# Free-running registers, those whose clock pin runs at the rate of its port,
# and those of them whose output changes in fewer than 1 cycle in 100
groups = {}
idle = {"registers": 0, "clock_pin_mw": 0.0}
for name, instance in instances.items():
    if instance["class"] != "registers" or name not in domain:
        continue
    root = domain[name]
    clock_pin = split[name]["pin"] if name in split else "CLK"
    rate = density(name, clock_pin) / activity[root]
    if rate < 0.995:
        continue
    outputs = [port for port in ("Q", "QN") if port in connections[name]]
    if not outputs:
        fail(f"{name} ({instance['cell']}) has no output pin in the netlist")
    toggles = density(name, outputs[0]) / (activity[root] / 2.0)
    entry = groups.setdefault(base_name(name), {"clock": root, "registers": 0, "total_mw": 0.0, "clock_pin_mw": 0.0,
                                                "toggles": 0.0})
    entry["registers"] += 1
    entry["total_mw"] += instance["total"]
    entry["clock_pin_mw"] += clock_part(name) or 0.0
    entry["toggles"] += toggles
    if toggles < 0.01:
        idle["registers"] += 1
        idle["clock_pin_mw"] += clock_part(name) or 0.0
for entry in groups.values():
    entry["toggles_per_cycle"] = entry.pop("toggles") / entry["registers"]
    if not split:
        entry["clock_pin_mw"] = None
free_running = dict(sorted(groups.items(), key=lambda item: -item[1]["total_mw"]))

clock_network = sum(classes.get(key, {}).get("total_mw", 0.0)
                    for key in ("clock_buffers", "clock_gates", "register_clock"))

# Cells added by stage and command
order = ["synth"] + STAGES
added = [{"stage": stage, "command": command, "class": klass, "cells": count}
         for (stage, command, klass), count in sorted(commands.items(), key=lambda item: order.index(item[0][0]))]

result = {"run": report.get("name"), "folder": args.run, "power_mw": figures["power_mw"], "logic_mw": logic,
          "sram_model_mw": sram_model, "sram_model_dynamic_mw": sram["dynamic_mw"],
          "sram_model_leakage_mw": sram["leakage_mw"], "sram_allowance_mw": sram_allowance, "srams": sram["cells"],
          "split": bool(split), "clocks": {port: activity[port] / 2.0 for port in roots},
          "report_groups_mw": {name: figures.get(f"{name}_power_mw") for name in
                               ("clock", "sequential", "combinational", "macro", "leakage")},
          "classes": classes, "units": units, "flavours": flavours, "largest": largest, "clock_gates": gates,
          "clock_network_mw": clock_network, "free_running": free_running, "idle_free_running": idle,
          "added": added}

# Tables as text
lines = []


def table(title, header, rows, widths, left=1):
    lines.append(title)
    for row in [header] + rows:
        lines.append("  ".join(f"{text:<{width}}" if index < left else f"{text:>{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("")


def power_rows(entries, labels=None):
    return [[labels.get(key, key) if labels else key, str(entry["cells"]), f"{entry['dynamic_mw']:.3f}",
             f"{entry['leakage_mw']:.3f}", f"{entry['total_mw']:.3f}", f"{entry['share_pct']:.1f}"]
            for key, entry in entries.items()]


header = ["", "cells", "dynamic mW", "leakage mW", "total mW", "% logic"]
lines.append(f"Logic power of {report.get('name')} on {figures.get('workload_ns', 0.0):,.1f} ns of the workload at TT "
             f"({args.run})")
lines.append(f"All {figures['power_mw']:.3f} mW = logic {logic:.3f} mW + {sram['cells']} SRAMs by their model "
             f"{sram_model:.3f} mW + SRAM allowance {sram_allowance:.3f} mW")
lines.append("")
rows = power_rows(classes, CLASSES)
rows.append(["logic", str(sum(entry["cells"] for key, entry in classes.items() if key != "register_data")),
             f"{sum(entry['dynamic_mw'] for entry in classes.values()):.3f}",
             f"{sum(entry['leakage_mw'] for entry in classes.values()):.3f}", f"{logic:.3f}", "100.0"])
rows.append(["SRAM model (apart)", str(sram["cells"]), f"{sram['dynamic_mw']:.3f}", f"{sram['leakage_mw']:.3f}",
             f"{sram_model:.3f}", ""])
table("Power by class" + ("" if split else " (registers not split at the clock pin)"), header, rows,
      [34, 6, 10, 10, 9, 7])
if split:
    lines[-1:] = [f"Clock network (buffers, gates and register clock pins) {clock_network:.3f} mW, "
                  f"{100.0 * clock_network / logic:.1f}% of the logic", ""]
table("Cells by the stage and command that add them", ["stage", "command", "class", "cells"],
      [[entry["stage"], entry["command"], LABELS[entry["class"]], str(entry["cells"])] for entry in added],
      [10, 31, 34, 6], left=3)
rows = [row + [f"{units[row[0]].get('sram_model_mw', 0.0):.3f}" if "sram_model_mw" in units[row[0]] else ""]
        for row in power_rows(units)]
table("Power by unit (logic, SRAM model apart)", header + ["SRAM mW"], rows, [34, 6, 10, 10, 9, 7, 8])
table("Power by threshold voltage", header, power_rows(flavours), [34, 6, 10, 10, 9, 7])
table("Largest 50 consumers", ["instance", "cell", "class", "unit", "mW"],
      [[entry["instance"], entry["cell"], LABELS[entry["class"]], entry["unit"], f"{entry['total_mw']:.4f}"]
       for entry in largest], [48, 20, 27, 20, 6], left=4)
lines.append("Clock gates: open share of the clock cycles, registers behind each gate and their names")
for gate in gates:
    extra = ""
    if gate["gates"]:
        extra += f", {len(gate['gates'])} gates"
    if gate["srams"]:
        extra += f", {len(gate['srams'])} SRAMs"
    if gate["other_loads"]:
        extra += f", {len(gate['other_loads'])} other loads"
    clock = f", clock {gate['clock_mw']:.3f} mW" if gate["clock_mw"] is not None else ""
    lines.append(f"  {gate['instance']:<50} open {gate['open_pct']:5.1f}%  {gate['registers']:4d} registers, "
                 f"{gate['buffers']} buffers{extra}{clock}")
    names = [f"{base} ({count})" for base, count in gate["names"].items()]
    shown = names[:4] + ([f"{len(names) - 4} more"] if len(names) > 4 else [])
    lines.append(f"      {', '.join(shown)}")
lines.append("")
rows = [[base, entry["clock"], str(entry["registers"]), f"{entry['total_mw']:.3f}",
         "" if entry["clock_pin_mw"] is None else f"{entry['clock_pin_mw']:.3f}",
         f"{entry['toggles_per_cycle']:.3f}"] for base, entry in list(free_running.items())[:args.free_running]]
registers = sum(entry["registers"] for entry in free_running.values())
table(f"Free-running registers: {registers} in {len(free_running)} groups, "
      f"{sum(entry['total_mw'] for entry in free_running.values()):.3f} mW"
      + (f", {sum(entry['clock_pin_mw'] for entry in free_running.values()):.3f} mW at the clock pin" if split else "")
      + f", the largest {min(args.free_running, len(free_running))}",
      ["register", "clock", "count", "mW", "clock mW", "Q per cycle"], rows, [48, 8, 5, 6, 8, 11], left=2)
lines[-1:] = [f"Of them {idle['registers']} registers change their output in fewer than 1 cycle in 100"
              + (f", {idle['clock_pin_mw']:.3f} mW at the clock pin" if split else ""), ""]
report_groups = ", ".join(f"{name} {value:.3f}" for name, value in result["report_groups_mw"].items() if value is not None)
lines.append(f"Groups of the report, mW: {report_groups}")

text = "\n".join(lines) + "\n"
if args.text:
    with open(args.text, "w") as handle:
        handle.write(text)
    print(f"power_classes: wrote {args.text}")
else:
    print(text, end="")
if args.json:
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"power_classes: wrote {args.json}")
for key, entry in classes.items():
    print(f"power_classes: {CLASSES[key]} {entry['total_mw']:.3f} mW")
print(f"power_classes: logic {logic:.3f} mW, SRAMs {sram_model + sram_allowance:.3f} mW, "
      f"{len(gates)} clock gates, {registers} free-running registers")
