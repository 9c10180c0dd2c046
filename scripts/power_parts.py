#!/usr/bin/env python3
"""Power of the block in its parts, from the sign-off power report"""

import argparse
import csv
import json
import sys
import tomllib

parser = argparse.ArgumentParser(
    description="Split the sign-off power of a run into logic, SRAMs by their model, the SRAM allowance "
                "of the limits and leakage, and give the current per SRAM at which the drop is judged.")
parser.add_argument("run", help="output folder of a sign-off run that ran power")
parser.add_argument("limits", help="limits file with [power] macro_mw")
parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner in volts")
parser.add_argument("--json", help="write the parts to this file too")
args = parser.parse_args()


def fail(message):
    print(f"power_parts: FAIL {message}", file=sys.stderr)
    sys.exit(1)


with open(args.limits, "rb") as handle:
    limits = tomllib.load(handle)
allowance = limits.get("power", {}).get("macro_mw", {})
if not allowance:
    fail(f"{args.limits} has no [power] macro_mw")

try:
    with open(f"{args.run}/report.json") as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"cannot read {args.run}/report.json: {error}")
figures = report.get("figures", {})
for name in ("power_mw", "macro_power_mw", "leakage_power_mw"):
    if name not in figures:
        fail(f"{args.run}/report.json has no figure {name}")

parts = {"logic_dynamic_mw": 0.0, "logic_leakage_mw": 0.0, "sram_model_dynamic_mw": 0.0,
         "sram_model_leakage_mw": 0.0}
srams = {}
path = f"{args.run}/power/instances.tsv"
try:
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
except OSError as error:
    fail(f"cannot read {path}: {error}")
if not rows:
    fail(f"{path} has no instances")
for row in rows:
    try:
        dynamic = (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: unparsed row {row}")
    if row["cell"] in allowance:
        parts["sram_model_dynamic_mw"] += dynamic
        parts["sram_model_leakage_mw"] += leakage
        srams[row["instance"]] = dynamic + leakage
    else:
        parts["logic_dynamic_mw"] += dynamic
        parts["logic_leakage_mw"] += leakage
if not srams:
    fail(f"{path} lists no SRAM of {sorted(allowance)}")
cells = {row["cell"] for row in rows if row["cell"] in allowance}
parts["sram_allowance_mw"] = sum(allowance[row["cell"]] for row in rows if row["cell"] in allowance)
parts["srams"] = len(srams)
parts["total_mw"] = (parts["logic_dynamic_mw"] + parts["logic_leakage_mw"] + parts["sram_model_dynamic_mw"]
                     + parts["sram_model_leakage_mw"] + parts["sram_allowance_mw"])

# The parts must add up to the figures of the report
if abs(parts["total_mw"] - figures["power_mw"]) > 0.01:
    fail(f"parts add up to {parts['total_mw']:.3f} mW, the report gives {figures['power_mw']:.3f} mW")
sram_total = parts["sram_model_dynamic_mw"] + parts["sram_model_leakage_mw"] + parts["sram_allowance_mw"]
if abs(sram_total - figures["macro_power_mw"]) > 0.01:
    fail(f"SRAM parts add up to {sram_total:.3f} mW, the report gives {figures['macro_power_mw']:.3f} mW")
if abs(parts["logic_leakage_mw"] + parts["sram_model_leakage_mw"] - figures["leakage_power_mw"]) > 0.01:
    fail("leakage parts do not add up to the report's leakage")

per_sram = [value + allowance[next(iter(cells))] for value in srams.values()]
parts["sram_mw_min"] = min(per_sram)
parts["sram_mw_max"] = max(per_sram)
parts["sram_ma_min"] = min(per_sram) / args.supply
parts["sram_ma_max"] = max(per_sram) / args.supply
parts["supply_v"] = args.supply
parts["ir_drop_pct"] = figures.get("ir_drop_pct")

print(f"power_parts: {report.get('name')} on the workload at TT, {figures['power_mw']:.2f} mW in all")
print(f"power_parts: logic {parts['logic_dynamic_mw']:.2f} mW dynamic and {parts['logic_leakage_mw']:.3f} mW leakage")
print(f"power_parts: {len(srams)} SRAMs by their model {parts['sram_model_dynamic_mw']:.2f} mW dynamic "
      f"and {parts['sram_model_leakage_mw']:.3f} mW leakage")
print(f"power_parts: SRAM allowance of the limits {parts['sram_allowance_mw']:.2f} mW")
print(f"power_parts: each SRAM {parts['sram_mw_min']:.2f} to {parts['sram_mw_max']:.2f} mW, "
      f"{parts['sram_ma_min']:.2f} to {parts['sram_ma_max']:.2f} mA at {args.supply} V")
if args.json:
    with open(args.json, "w") as handle:
        json.dump(parts, handle, indent=1)
