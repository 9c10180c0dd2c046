#!/usr/bin/env python3
"""SRAM power by pin class, beside a reference release"""

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(
    description="Class every SRAM pin of one or more tables written by scripts/sram_pins.tcl, check each pin "
                "group's power against the SRAM model's energy and the pins' activity, and tabulate each SRAM's "
                "power by pin class with the toggle rate, transition, net capacitance and the cells on each "
                "class's nets. The first run is the reference of the differences.")
parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "TABLE", "MODEL"),
                    help="a label, a table of scripts/sram_pins.tcl and the SRAM model (Liberty) of its run")
parser.add_argument("--clock-mhz", type=float, required=True, help="frequency of the SRAMs' clock")
parser.add_argument("--text", help="write the tables to this file")
parser.add_argument("--json", help="write the figures to this file as JSON")
parser.add_argument("--top", type=int, default=12, help="pins of the largest change in the text")
args = parser.parse_args()

# Pin classes by the SRAM model's pin names
CLASS_OF = {"clk": "clock", "addr_in": "address", "ce_in": "enable", "we_in": "enable", "wd_in": "data_in",
            "rd_out": "data_out"}
CLASSES = ["clock", "address", "enable", "data_in", "data_out"]
LABELS = {"clock": "clock", "address": "address", "enable": "chip and write enable", "data_in": "data in",
          "data_out": "read data out (its nets' switching)"}


def fail(message):
    print(f"sram_pins: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_model(path):
    """Energy per transition of each input pin group, its conditions and the supply"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
    if not voltage:
        fail(f"{path}: no nom_voltage")
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text):
        fail(f"{path}: capacitive load unit is not 1 pF, so energies are not in pJ")
    energies = {}
    kinds = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)", text):
        name = match.group(2)
        # The group's body runs to the next pin or bus, or the end of the cell
        end = re.compile(r"\b(pin|bus)\s*\(\s*\w+\s*\)|cell_leakage_power").search(text, match.end())
        body = text[match.end():end.start() if end else len(text)]
        groups = []
        kinds[name] = match.group(1)
        for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n(?=\s*(internal_power|\}))",
                                 body, re.S):
            block = power.group(1)
            when = re.search(r'when\s*:\s*"([^"]*)"', block)
            tables = {}
            for edge in ("rise_power", "fall_power"):
                table = re.search(edge + r'\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*'
                                  r'values\s*\(\s*"([^"]*)"\s*\)', block)
                if not table:
                    fail(f"{path}: pin {name}: no {edge} table")
                index = [float(value) for value in table.group(1).split(",")]
                values = [float(value) for value in table.group(2).split(",")]
                if len(index) != len(values) or len(index) < 1:
                    fail(f"{path}: pin {name}: {edge} has {len(index)} indices and {len(values)} values")
                tables[edge] = (index, values)
            groups.append((when.group(1).strip() if when else None, tables))
        energies[name] = groups
    if "clk" not in energies:
        fail(f"{path}: no clk pin")
    return float(voltage.group(1)), energies, kinds


def interpolate(table, slew):
    index, values = table
    if len(index) == 1 or slew <= index[0]:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]


def condition_weight(when, duties, instance, pin):
    """Share of the time that a when condition holds, from its pin's duty"""
    if when is None:
        return 1.0
    match = re.fullmatch(r"\(\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*\)", when)
    if not match:
        fail(f"{instance}/{pin}: condition '{when}' is not a pin or its inverse")
    other = match.group(2)
    if (instance, other) not in duties:
        fail(f"{instance}/{pin}: condition '{when}' names {other}, which has no activity")
    duty = duties[(instance, other)]
    return 1.0 - duty if match.group(1) else duty


def read_table(path):
    pins = []
    cone = []
    shares = collections.defaultdict(dict)
    whole = {}
    header = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line:
                continue
            fields = line.split("\t")
            if fields[0] == "row":
                header = fields
                continue
            if header is None:
                fail(f"{path}:{number}: a row before any header")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            row = dict(zip(header, fields))
            if "instance" in row:
                row["instance"] = row["instance"].replace("\\", "")
            try:
                if fields[0] == "pin":
                    for key in ("density_per_s", "duty", "net_cap_f", "wire_cap_f", "pin_cap_f"):
                        row[key] = float(row[key])
                    row["slew_ns"] = None if row["slew_ns"] == "-" else float(row["slew_ns"])
                    pins.append(row)
                elif fields[0] == "cone":
                    row["power"] = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
                    row["reads"] = [name.replace("\\", "") for name in row["reads"].split(",") if name]
                    cone.append(row)
                elif fields[0] in ("power", "share"):
                    values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
                    if fields[0] == "power":
                        whole[row["instance"]] = values
                    else:
                        shares[row["instance"]][row["group"]] = values
                else:
                    fail(f"{path}:{number}: unparsed row kind {fields[0]}")
            except ValueError as error:
                fail(f"{path}:{number}: unparsed figure ({error})")
    if not pins or not whole or not cone:
        fail(f"{path}: no pins, no SRAM power or no read fan-out")
    return pins, shares, whole, cone


def one_run(label, path, model_path):
    pins, shares, whole, cone = read_table(path)
    for pin in pins:
        if pin["group"] not in CLASS_OF:
            fail(f"{label}: cannot class pin {pin['pin']} of {pin['instance']}")
        pin["class"] = CLASS_OF[pin["group"]]
    voltage, energies, kinds = read_model(model_path)
    duties = {(pin["instance"], pin["pin"]): pin["duty"] for pin in pins}
    for pin in pins:
        if pin["direction"] == "unconnected":
            pin["power_w"] = 0.0
            continue
        if pin["direction"] == "input":
            if pin["group"] not in energies:
                fail(f"{label}: pin {pin['pin']} of {pin['instance']} has no energy in {model_path}")
            energy = 0.0
            for when, tables in energies[pin["group"]]:
                weight = condition_weight(when, duties, pin["instance"], pin["pin"])
                edge = (interpolate(tables["rise_power"], pin["slew_ns"] or 0.0)
                        + interpolate(tables["fall_power"], pin["slew_ns"] or 0.0)) / 2
                energy += weight * edge
            pin["energy_pj"] = energy
            pin["power_w"] = energy * 1e-12 * pin["density_per_s"]
        elif pin["direction"] == "output":
            pin["power_w"] = 0.5 * pin["net_cap_f"] * voltage * voltage * pin["density_per_s"]
        else:
            fail(f"{label}: pin {pin['pin']} of {pin['instance']} has direction {pin['direction']}")
    # Each group's power from its pins against the timing session's measure.
    # The power check books no internal power on a bus whose tables stand at
    # the bus level: such a group is measured at zero and its model figure
    # is kept apart as unbooked. Any other difference fails.
    unbooked = collections.defaultdict(float)
    for instance in whole:
        for group in sorted({pin["group"] for pin in pins if pin["instance"] == instance}):
            if group not in shares[instance]:
                fail(f"{label}: {instance} has no measured share for {group}")
            measured = shares[instance][group][0] + shares[instance][group][1]
            members = [pin for pin in pins if pin["instance"] == instance and pin["group"] == group]
            estimate = sum(pin["power_w"] for pin in members)
            if measured == 0.0 and estimate > 0.0 and kinds.get(group) == "bus" and \
                    all(pin["direction"] == "input" for pin in members):
                for pin in members:
                    pin["unbooked_w"] = pin["power_w"]
                    pin["power_w"] = 0.0
                unbooked[(instance, CLASS_OF[group])] += estimate
                continue
            if abs(measured - estimate) > 1e-9 + 0.01 * abs(measured):
                fail(f"{label}: {instance} {group}: {estimate * 1e3:.6f} mW from its pins, "
                     f"{measured * 1e3:.6f} mW measured")
        accounted = sum(share[0] + share[1] for share in shares[instance].values())
        dynamic = whole[instance][0] + whole[instance][1]
        if abs(accounted - dynamic) > 1e-9 + 1e-4 * dynamic:
            fail(f"{label}: {instance}: groups give {accounted * 1e3:.6f} mW, dynamic power {dynamic * 1e3:.6f} mW")
    return {"label": label, "pins": pins, "shares": shares, "whole": whole, "unbooked": unbooked, "cone": cone}


runs = [one_run(*run) for run in args.run]
reference = runs[0]
instances = sorted(reference["whole"])
for run in runs[1:]:
    if sorted(run["whole"]) != instances:
        fail(f"{run['label']} has other SRAMs than {reference['label']}")

cycle_hz = args.clock_mhz * 1e6


def class_power(run, instance, kind):
    return sum(pin["power_w"] for pin in run["pins"] if pin["instance"] == instance and pin["class"] == kind)


def unit_of(cell):
    """The unit of a cell name: the first level of its hierarchy"""
    name = cell.split(":")[0]
    if name.startswith("port"):
        return "port"
    match = re.match(r"(g_lane\[\d+\]\.u_lane|g_pol\[\d+\]\.u_\w+|u_\w+)", name)
    return match.group(1) if match else "top"


def kind_of(cell):
    """The kind of a cell from its name as the layout stages give it"""
    name = cell.split(":")[0].split(".")[-1]
    for pattern, kind in ((r"hold\d+$", "hold"), (r"(rebuffer|split)\d+$", "timing"),
                          (r"(load_slew|wire|fanout|max_cap|max_length)\d+$", "electrical"),
                          (r"(input|output)\d+$", "port buffer"), (r"sram_clock_\w+_driver$", "SRAM clock driver"),
                          (r"(clone|remap)\d+$", "timing")):
        if re.search(pattern, name):
            return kind
    return "logic"


lines = []
out = {"runs": [run["label"] for run in runs], "sram": {}, "classes": {}}
lines.append("SRAM model power by pin class (mW), " + ", ".join(
    f"{run['label']}" for run in runs) + (f"; change from {reference['label']}" if len(runs) > 1 else ""))
lines.append("")
lines.append("Unbooked: the model's energy on bus pins whose tables stand at the bus level, which the power check "
             "does not apply to the bits (not in total)")
lines.append("")
head = f"{'SRAM':34s} {'class':9s}" + "".join(f" {run['label']:>9s}" for run in runs) + \
    "".join(f" {'d ' + run['label']:>9s}" for run in runs[1:])
lines.append(head)
totals = collections.defaultdict(float)
for instance in instances:
    out["sram"][instance] = {}
    for kind in CLASSES + ["leakage", "total", "unbooked"]:
        values = []
        for run in runs:
            if kind == "unbooked":
                value = sum(amount for (name, _), amount in run["unbooked"].items() if name == instance)
            elif kind == "leakage":
                value = run["whole"][instance][2]
            elif kind == "total":
                value = run["whole"][instance][3]
            else:
                value = class_power(run, instance, kind)
            values.append(value * 1e3)
            totals[(run["label"], kind)] += value * 1e3
        out["sram"][instance][kind] = dict(zip([run["label"] for run in runs], values))
        lines.append(f"{instance:34s} {kind:9s}" + "".join(f" {value:9.4f}" for value in values) +
                     "".join(f" {value - values[0]:+9.4f}" for value in values[1:]))
lines.append("")
for kind in CLASSES + ["leakage", "total", "unbooked"]:
    values = [totals[(run["label"], kind)] for run in runs]
    lines.append(f"{'all SRAMs':34s} {kind:9s}" + "".join(f" {value:9.4f}" for value in values) +
                 "".join(f" {value - values[0]:+9.4f}" for value in values[1:]))

# What each class's pins see
lines.append("")
lines.append("Pins by class: toggles a clock cycle, transition at TT (ps) and net capacitance (fF), means over the "
             "connected pins of the SRAMs named")
for scope, members in (("lane SRAMs", [name for name in instances if "g_lane" in name]),
                       ("histogram SRAMs", [name for name in instances if "g_lane" not in name])):
    if not members:
        continue
    lines.append("")
    lines.append(f"{scope}: {len(members)}")
    lines.append(f"  {'class':9s} {'run':>6s} {'pins':>5s} {'toggles':>8s} {'slew':>6s} {'net':>7s} {'wire':>7s} "
                 f"{'pin':>6s} {'mW':>8s}  cells on the nets")
    for kind in CLASSES:
        for run in runs:
            pins = [pin for pin in run["pins"] if pin["instance"] in members and pin["class"] == kind
                    and pin["direction"] != "unconnected"]
            if not pins:
                continue
            count = len(pins)
            toggles = sum(pin["density_per_s"] for pin in pins) / count / cycle_hz
            slew = sum(pin["slew_ns"] or 0.0 for pin in pins) / count * 1e3
            net = sum(pin["net_cap_f"] for pin in pins) / count * 1e15
            wire = sum(pin["wire_cap_f"] for pin in pins) / count * 1e15
            pin_cap = sum(pin["pin_cap_f"] for pin in pins) / count * 1e15
            power = sum(pin["power_w"] for pin in pins) * 1e3
            field = "drivers" if kind != "data_out" else "cells"
            cells = collections.Counter()
            for pin in pins:
                for cell in filter(None, pin[field].split(",")):
                    if pin["direction"] == "output" or field == "drivers":
                        cells[(unit_of(cell), kind_of(cell), cell.split(":")[1] if ":" in cell else "")] += 1
            summary = ", ".join(f"{number} {unit} {kind_name} {cell}".replace("  ", " ")
                                for (unit, kind_name, cell), number in cells.most_common(3))
            if len(cells) > 3:
                summary += f", {sum(cells.values()) - sum(n for _, n in cells.most_common(3))} more"
            lines.append(f"  {kind:9s} {run['label']:>6s} {count:5d} {toggles:8.4f} {slew:6.1f} {net:7.2f} "
                         f"{wire:7.2f} {pin_cap:6.2f} {power:8.4f}  {summary}")
            out["classes"].setdefault(scope, {}).setdefault(kind, {})[run["label"]] = {
                "pins": count, "toggles_per_cycle": toggles, "slew_ps": slew, "net_cap_ff": net,
                "wire_cap_ff": wire, "pin_cap_ff": pin_cap, "power_mw": power}

# The read paths: the read data pins' switching and the gates in their
# fan-out up to the registers, those that read an SRAM pin first
lines.append("")
lines.append("Read paths (mW): the SRAMs' read data switching, and the gates in its fan-out up to the registers, "
             "first those on the read data nets, then the rest")
lines.append(f"  {'run':>6s} {'read data':>9s} {'first':>6s} {'mW':>7s} {'rest':>6s} {'mW':>7s} {'path':>8s}")
for run in runs:
    data_out = sum(pin["power_w"] for pin in run["pins"] if pin["class"] == "data_out") * 1e3
    first = [row for row in run["cone"] if row["reads"]]
    rest = [row for row in run["cone"] if not row["reads"]]
    first_mw = sum(row["power"][3] for row in first) * 1e3
    rest_mw = sum(row["power"][3] for row in rest) * 1e3
    lines.append(f"  {run['label']:>6s} {data_out:9.4f} {len(first):6d} {first_mw:7.4f} {len(rest):6d} {rest_mw:7.4f} "
                 f"{data_out + first_mw + rest_mw:8.4f}")
    out.setdefault("read_paths", {})[run["label"]] = {
        "read_data_mw": data_out, "first_cells": len(first), "first_mw": first_mw, "rest_cells": len(rest),
        "rest_mw": rest_mw, "path_mw": data_out + first_mw + rest_mw}
lines.append("")
lines.append("Gates on the read data nets by the SRAMs that they read (lane SRAMs named by lane, histogram SRAMs by "
             "polarization)")
for run in runs:
    combos = collections.Counter()
    for row in run["cone"]:
        if row["reads"]:
            names = sorted({re.sub(r"^g_lane\[(\d+)\].*", r"lane \1", re.sub(r"^g_pol\[(\d+)\].*", r"hist \1", name))
                            for name in row["reads"]})
            combos[" + ".join(names)] += 1
    lines.append(f"  {run['label']}: " + "; ".join(f"{count} read {combo}" for combo, count in combos.most_common(8)))

# The pins whose power changed most
if len(runs) > 1:
    for run in runs[1:]:
        before = {(pin["instance"], pin["pin"]): pin for pin in reference["pins"]}
        changes = []
        for pin in run["pins"]:
            key = (pin["instance"], pin["pin"])
            if key not in before:
                fail(f"{run['label']}: {pin['instance']}/{pin['pin']} is not in {reference['label']}")
            changes.append((pin["power_w"] - before[key]["power_w"], pin, before[key]))
        changes.sort(key=lambda item: -abs(item[0]))
        lines.append("")
        lines.append(f"Pins of the largest change, {reference['label']} to {run['label']}: power (uW), toggles a "
                     f"cycle, net and wire capacitance (fF)")
        for change, pin, old in changes[:args.top]:
            lines.append(f"  {pin['instance']}/{pin['pin']:12s} {old['power_w'] * 1e6:7.2f} -> "
                         f"{pin['power_w'] * 1e6:7.2f} ({change * 1e6:+6.2f}); toggles "
                         f"{old['density_per_s'] / cycle_hz:.4f} -> {pin['density_per_s'] / cycle_hz:.4f}; net "
                         f"{old['net_cap_f'] * 1e15:.2f} -> {pin['net_cap_f'] * 1e15:.2f}, wire "
                         f"{old['wire_cap_f'] * 1e15:.2f} -> {pin['wire_cap_f'] * 1e15:.2f}")
        # How much of the change is capacitance and how much activity
        for kind in CLASSES:
            cap_part = 0.0
            activity_part = 0.0
            for change, pin, old in changes:
                if pin["class"] != kind or pin["direction"] == "unconnected" or old["direction"] == "unconnected":
                    continue
                if pin["direction"] == "output":
                    # P = k C a: split the change at the mean of the two
                    scale = pin["power_w"] / (pin["net_cap_f"] * pin["density_per_s"]) \
                        if pin["net_cap_f"] * pin["density_per_s"] else 0.0
                    if not scale:
                        scale = old["power_w"] / (old["net_cap_f"] * old["density_per_s"]) \
                            if old["net_cap_f"] * old["density_per_s"] else 0.0
                    cap_part += scale * (pin["net_cap_f"] - old["net_cap_f"]) * \
                        (pin["density_per_s"] + old["density_per_s"]) / 2
                    activity_part += scale * (pin["density_per_s"] - old["density_per_s"]) * \
                        (pin["net_cap_f"] + old["net_cap_f"]) / 2
                else:
                    activity_part += change
            lines.append(f"  {kind}: {(cap_part + activity_part) * 1e3:+.4f} mW, of it capacitance "
                         f"{cap_part * 1e3:+.4f} and activity {activity_part * 1e3:+.4f}")
            out.setdefault("split", {}).setdefault(run["label"], {})[kind] = {
                "capacitance_mw": cap_part * 1e3, "activity_mw": activity_part * 1e3}

text = "\n".join(lines) + "\n"
print(text, end="")
if args.text:
    with open(args.text, "w") as handle:
        handle.write(f"# Generated by scripts/sram_pins.py from tables of scripts/sram_pins.tcl; runs "
                     f"{', '.join(run['label'] for run in runs)}\n")
        handle.write(text)
if args.json:
    with open(args.json, "w") as handle:
        json.dump(out, handle, indent=1, sort_keys=True)
print(f"sram_pins: {len(instances)} SRAMs, {sum(len(run['pins']) for run in runs)} pins classed in "
      f"{len(runs)} runs, each group's power equal to its pins'")
