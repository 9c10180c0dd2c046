#!/usr/bin/env python3
"""Hazard testbench taps of a netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")

# Registers and cells of the RTL that the testbench reads or forces
BUS_FIELDS = ["u_bridge.reg_write"] + [f"u_bridge.reg_addr[{bit}]" for bit in range(10)] \
    + [f"u_bridge.reg_wdata[{bit}]" for bit in range(32)]


def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        instances[name] = (cell, {pin: net.strip() for pin, net in PIN.findall(body)})
    return instances


def find(instances, register):
    """Return the instance of one RTL register or cell, named as is or with a mapping suffix."""
    names = [name for name in instances if name == register or name.startswith(register + "$")]
    if len(names) != 1:
        sys.exit(f"hazard_taps: {len(names)} instances for {register}")
    return names[0]


def reference(name, pin):
    return f"u_gates.\\{name} .{pin}"


def flop_output(instances, register):
    """Return the expression of a flop's true output and the pin it is read at."""
    name = find(instances, register)
    cell, pins = instances[name]
    if "Q" in pins:
        return reference(name, "Q"), name, "Q", ""
    if "QN" in pins:
        return "~" + reference(name, "QN"), name, "QN", "~"
    sys.exit(f"hazard_taps: {name} ({cell}) has no Q or QN pin")


def request_polarity(rtl):
    """Return "~" when the RTL's request synchronizer takes reg_req low-active, else ""."""
    with open(rtl) as handle:
        text = handle.read()
    match = re.search(r"\bu_req_sync\s*\((.*?)\);", text, re.S)
    port = match and re.search(r"\.d\s*\(\s*(!?)\s*reg_req\s*\)", match.group(1))
    if not port:
        sys.exit(f"hazard_taps: {rtl} gives u_req_sync no input of reg_req or !reg_req")
    return "~" if port.group(1) else ""


def main():
    parser = argparse.ArgumentParser(description="Write the taps of the hazard testbench for a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--regs", required=True, help="the source's hdm_regs.sv, which gives the request's polarity")
    args = parser.parse_args()

    instances = read_instances(args.netlist)
    lines = [f"// Written by scripts/hazard_taps.py from {args.netlist}", ""]

    # Read the compute reset at the bypass cell
    bypass = find(instances, "u_reset_sync.u_bypass")
    if "Y" not in instances[bypass][1]:
        sys.exit(f"hazard_taps: {bypass} has no Y pin")
    lines.append(f"assign reset = {reference(bypass, 'Y')};")

    # Read the bridge's request, its synchronized reset and the request fields
    lines.append(f"assign reg_req = {flop_output(instances, 'u_bridge.reg_req')[0]};")
    lines.append(f"assign request_d = {request_polarity(args.regs)}reg_req;")
    lines.append(f"assign bridge_in_reset = {flop_output(instances, 'u_bridge.u_reset_sync.stage[1]')[0]};")
    fields = [flop_output(instances, register)[0] for register in BUS_FIELDS]
    lines.append(f"assign reg_write = {fields[0]};")
    lines.append(f"assign reg_addr = {{{', '.join(reversed(fields[1:11]))}}};")
    lines.append(f"assign reg_wdata = {{{', '.join(reversed(fields[11:]))}}};")

    # Take a service as the acknowledge about to rise
    # reg_ack is low before every service and its next state is the service,
    # so the D pin of its flop gives the service without a net of its own.
    acknowledge, name, _, _ = flop_output(instances, "u_regs.reg_ack")
    if "D" not in instances[name][1]:
        sys.exit(f"hazard_taps: {name} has no D pin")
    lines.append(f"assign service = !({acknowledge}) && {reference(name, 'D')};")

    # Force the first synchronizer flops to the testbench's samples
    for sample, register in (("bridge_first", "u_bridge.u_reset_sync.stage[0]"),
                             ("request_first", "u_regs.u_req_sync.stage[0]"),
                             ("bus_first", "u_regs.u_bus_reset_sync.stage[0]")):
        output, name, pin, invert = flop_output(instances, register)
        lines.append(f"always @({sample}) force {reference(name, pin)} = {invert}{sample};")
        lines.append(f"assign {sample}_held = {output};")

    with open(args.output, "w") as handle:
        handle.write("".join(f"  {line}\n" if line else "\n" for line in lines))
    print(f"hazard_taps: {len(BUS_FIELDS) + 6} flops and the reset bypass of {args.netlist}")


if __name__ == "__main__":
    main()
