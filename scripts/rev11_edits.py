#!/usr/bin/env python3
"""Functional ECO edits of release 1.1"""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
NEW_FLOP = re.compile(r"^g_lane\[(\d)\]\.u_lane\.shift([1-6])\[([01])\]\$_DFF_P_$")

# Drive of the cells that the ECO adds; the repair sizes them after placement
LANE_CELLS = {
    "buffer": "BUFx4f_ASAP7_75t_L",
    "inverter": "INVx4_ASAP7_75t_L",
    "and": "AND2x4_ASAP7_75t_L",
    "nand": "NAND2x2_ASAP7_75t_L",
    "or": "OR2x4_ASAP7_75t_L",
    "nor": "NOR2x2_ASAP7_75t_L",
}


class Netlist:
    """Flat netlist: cells with their masters and pins, drivers and loads of nets."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = re.search(r"\bmodule\s+rabaul_hdm\b(.*?)\bendmodule\b", text, re.S).group(1)
        self.cells = {}
        for statement in body.split(";"):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            master, name, connections = match.groups()
            pins = {}
            for pin in CONNECTION.finditer(connections):
                pins[pin.group(1)] = (pin.group(2) or "").strip().lstrip("\\")
            self.cells[name.lstrip("\\")] = (master, pins)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def inputs(self, name):
        return {pin: net for pin, net in self.pins(name).items() if pin not in OUTPUT_PINS and net}

    def output(self, name):
        outputs = [net for pin, net in self.pins(name).items() if pin in OUTPUT_PINS and net]
        return outputs[0] if outputs else None


def is_register(master):
    return master.startswith(("SDF", "DFF", "DLL", "DHL", "ICG", "fakeram"))


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def evaluate(master, values):
    """Output of a plain gate for a dict of input pin values."""
    kind = re.match(r"[A-Z]+\d*", master).group(0)
    inputs = [values[pin] for pin in sorted(values)]
    if kind in ("INV",):
        return 1 - inputs[0]
    if kind in ("BUF",):
        return inputs[0]
    if kind.startswith("AND"):
        return int(all(inputs))
    if kind.startswith("NAND"):
        return 1 - int(all(inputs))
    if kind.startswith("OR"):
        return int(any(inputs))
    if kind.startswith("NOR"):
        return 1 - int(any(inputs))
    if kind.startswith("XOR"):
        return sum(inputs) % 2
    if kind.startswith("XNOR"):
        return 1 - sum(inputs) % 2
    raise ValueError(f"no function for {master}")


def read_locations(path):
    """Placed origin of each component of a DEF, in microns."""
    locations = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def find_one(netlist, prefix):
    names = [name for name in netlist.cells if name.startswith(prefix)]
    if len(names) != 1:
        raise ValueError(f"{len(names)} cells match {prefix}")
    return names[0]


def clock_root(netlist, net, gated_ok):
    """Port at the root of a clock net, refusing clock gates unless allowed."""
    for _ in range(64):
        if net not in netlist.drivers:
            return net
        name, _pin = netlist.drivers[net]
        master = netlist.master(name)
        if master.startswith("ICG"):
            if not gated_ok:
                raise ValueError(f"clock net {net} is gated by {name}")
            net = netlist.pins(name)["CLK"]
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = netlist.pins(name)["A"]
        else:
            raise ValueError(f"clock net {net} is driven by {master} {name}")
    raise ValueError(f"clock net {net} does not end")


class Edits:
    """Cells, connections and removals, written as calls of the ECO stage's procedures."""

    def __init__(self):
        self.lines = []
        self.added = []
        self.removed = []
        self.rewired = set()
        self.count = 0

    def new_name(self, stem):
        self.count += 1
        return f"rev11_{stem}_{self.count}"

    def add(self, name, master, location, pins):
        self.added.append(name)
        pairs = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
        self.lines.append(f"eco_add {{{name}}} {master} {location[0]:.3f} {location[1]:.3f} {{{pairs}}}")

    def connect(self, cell, pin, net):
        self.rewired.add(cell)
        self.lines.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")

    def remove(self, cell):
        self.removed.append(cell)
        self.lines.append(f"eco_remove {{{cell}}}")


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def scan_chains(netlist):
    """Scan chains from scan_out back to scan_in: the flops in shift order."""
    chains = {}
    for chain in range(8):
        net = f"scan_out[{chain}]"
        order = []
        for _ in range(100000):
            if net.startswith("scan_in["):
                break
            name, pin = netlist.drivers[net]
            master = netlist.master(name)
            if master.startswith("SDF"):
                order.append(name)
                net = netlist.pins(name)["SI"]
            elif master.startswith("DLL"):
                order.append(name)
                net = netlist.pins(name)["D"]
            elif master.startswith(("BUF", "INV", "HB")):
                net = netlist.pins(name)["A"]
            else:
                raise ValueError(f"chain {chain} runs through {master} {name}")
        order.reverse()
        chains[chain] = order
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the functional ECO of release 1.1 as edits of the routed design")
    parser.add_argument("base", help="netlist of the routed release 1.0 design")
    parser.add_argument("base_def", help="DEF of the routed release 1.0 design")
    parser.add_argument("synth", help="synthesized netlist of the patched RTL")
    parser.add_argument("edits", help="Tcl edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary of the edits")
    parser.add_argument("--frozen", required=True, help="sign-off [frozen] table to write, with the exceptions of the edits")
    parser.add_argument("--start", required=True, help="layout of release 1.0 that the frozen check compares with")
    args = parser.parse_args()

    base = Netlist(args.base)
    synth = Netlist(args.synth)
    where = read_locations(args.base_def)
    edits = Edits()
    print(f"rev11_edits: {len(base.cells)} cells in the release 1.0 netlist, {len(synth.cells)} in the synthesis of the patch")

    # Compare the registers of both netlists
    base_registers = {name for name, (master, _) in base.cells.items() if master.startswith(("SDF", "DFF"))}
    synth_registers = {name for name, (master, _) in synth.cells.items() if master.startswith("DFF")}
    new_flops = sorted(synth_registers - base_registers)
    lost = sorted(base_registers - synth_registers)
    if len(new_flops) != 48 or not all(NEW_FLOP.match(name) for name in new_flops):
        sys.exit(f"rev11_edits: FAIL the synthesis adds {len(new_flops)} registers, not the 48 shift flops: {new_flops[:4]}")
    if lost:
        sys.exit(f"rev11_edits: FAIL registers of release 1.0 without a twin in the synthesis: {lost[:4]}")
    print(f"rev11_edits: the synthesis adds {len(new_flops)} registers and keeps the other {len(base_registers)}")

    # Name the output net of each new flop
    # Output nets of the new flops, named without brackets so that no reader takes them for bus bits
    flop_output = {name: "rev11_lane{}_shift{}_{}_qn".format(*NEW_FLOP.match(name).groups()) for name in new_flops}

    # Copy the input cone of each new flop from the synthesis, with its leaves
    # on the release 1.0 registers of the same names
    copied = {}

    def copy_net(net, near):
        if net in synth.drivers:
            name, pin = synth.drivers[net]
            master = synth.master(name)
            if name in flop_output:
                return flop_output[name]
            if is_register(master):
                if name not in base.cells:
                    raise ValueError(f"leaf register {name} is not in release 1.0")
                return base.pins(name)[pin]
            if name in copied:
                return copied[name]
            inputs = {in_pin: copy_net(in_net, near) for in_pin, in_net in synth.inputs(name).items()}
            # Place a cell fed by a release 1.0 register at that register, so
            # that the long wire to the lane is a new net
            leaves = [base.drivers[net][0] for net in inputs.values() if net in base.drivers]
            cell = edits.new_name("cone")
            output = f"{cell}_y"
            edits.add(cell, master, where[leaves[0]] if leaves else near, {**inputs, pin: output})
            copied[name] = output
            return output
        if net in base.loads or net in base.drivers:
            return net
        raise ValueError(f"net {net} of the synthesis has no driver")

    lane_flops = collections.defaultdict(list)
    for name in new_flops:
        lane, stage, bit = (int(group) for group in NEW_FLOP.match(name).groups())
        if synth.pins(name)["CLK"] != "clk":
            sys.exit(f"rev11_edits: FAIL {name} is not clocked straight from clk in the synthesis")
        reference = f"g_lane[{lane}].u_lane.table_valid{max(stage, 2)}$_DFF_P_"
        clock = base.pins(reference)["CLK"]
        if clock_root(base, clock, gated_ok=False) != "clk":
            sys.exit(f"rev11_edits: FAIL {reference} is not clocked from clk")
        if any(base.master(load).startswith("fakeram") for load, _ in base.loads[clock]):
            sys.exit(f"rev11_edits: FAIL clock net {clock} also clocks an SRAM")
        near = where[reference]
        data = copy_net(synth.pins(name)["D"], near)
        master = synth.master(name).replace("DFFHQNx", "SDFHx")
        edits.add(name, master, near, {"CLK": clock, "D": data, "SE": base.pins(reference)["SE"], "QN": flop_output[name]})
        lane_flops[lane].append(name)
    print(f"rev11_edits: {len(new_flops)} flops on the free-running leaves of the table-valid flops, {len(copied)} cells of their input cones")

    # Functions of the configured shift that the release 1.0 netlist computes
    # for the lanes, and the loads that take them
    shift_flops = {index: find_one(base, f"u_regs.shift[{index}]$") for index in range(4)}
    rewired_loads = 0
    swept = set()
    lane_cells = 0
    for polarization in range(2):
        roots = {base.pins(shift_flops[2 * polarization + bit])["QN"]: bit for bit in range(2)}
        pure = {net: {(a, b): (a, b)[bit] for a in (0, 1) for b in (0, 1)} for net, bit in roots.items()}
        frontier = list(roots)
        while frontier:
            net = frontier.pop()
            for load, _pin in base.loads.get(net, []):
                master = base.master(load)
                if is_register(master) or is_physical(master):
                    continue
                inputs = base.inputs(load)
                output = base.output(load)
                if output in pure or not all(value in pure for value in inputs.values()):
                    continue
                pure[output] = {key: evaluate(master, {pin: pure[value][key] for pin, value in inputs.items()})
                                for key in pure[net]}
                frontier.append(output)
        pure_cells = {base.drivers[net][0] for net in pure if net not in roots}

        # Registers that a cell's output reaches through logic
        def reached(cell):
            found = set()
            stack = [cell]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for load, _pin in base.loads.get(base.output(current), []):
                    if is_register(base.master(load)):
                        found.add(load)
                    else:
                        stack.append(load)
            return found

        by_lane = collections.defaultdict(list)
        kept = 0
        for net, table in pure.items():
            for load, pin in base.loads.get(net, []):
                if load in pure_cells:
                    continue
                master = base.master(load)
                if is_register(master):
                    kept += 1
                    continue
                lanes = {re.match(r"g_lane\[(\d)\]\.u_lane\.llr\[", name) for name in reached(load)}
                if None in lanes:
                    if lanes != {None}:
                        sys.exit(f"rev11_edits: FAIL {load} feeds a lane and other registers")
                    kept += 1
                    continue
                numbers = {int(match.group(1)) for match in lanes}
                if len(numbers) != 1:
                    sys.exit(f"rev11_edits: FAIL {load} feeds lanes {sorted(numbers)}")
                lane = numbers.pop()
                if lane // 2 != polarization:
                    sys.exit(f"rev11_edits: FAIL {load} of polarization {polarization} feeds lane {lane}")
                by_lane[lane].append((load, pin, tuple(table[key] for key in sorted(table))))

        # Build each function once per lane from the lane's own shift6 flops, whose
        # outputs stand for the outputs of the configuration flops
        for lane, loads in sorted(by_lane.items()):
            shift6 = [flop_output[f"g_lane[{lane}].u_lane.shift6[{bit}]$_DFF_P_"] for bit in range(2)]
            inverted = {}

            def invert(bit, near):
                if bit not in inverted:
                    cell = edits.new_name(f"lane{lane}_shift")
                    inverted[bit] = f"{cell}_y"
                    edits.add(cell, LANE_CELLS["inverter"], near, {"A": shift6[bit], "Y": inverted[bit]})
                return inverted[bit]

            functions = collections.defaultdict(list)
            for load, pin, table in loads:
                functions[table].append((load, pin))
            for table, pins in sorted(functions.items()):
                near = centroid([where[load] for load, _ in pins])
                cell = edits.new_name(f"lane{lane}_shift")
                output = f"{cell}_y"
                a, b = shift6
                # Truth tables list f(0,0), f(0,1), f(1,0), f(1,1) over the two outputs
                shapes = {
                    (0, 0, 1, 1): ("buffer", {"A": a}),
                    (1, 1, 0, 0): ("inverter", {"A": a}),
                    (0, 1, 0, 1): ("buffer", {"A": b}),
                    (1, 0, 1, 0): ("inverter", {"A": b}),
                    (0, 0, 0, 1): ("and", {"A": a, "B": b}),
                    (1, 1, 1, 0): ("nand", {"A": a, "B": b}),
                    (0, 1, 1, 1): ("or", {"A": a, "B": b}),
                    (1, 0, 0, 0): ("nor", {"A": a, "B": b}),
                    (0, 0, 1, 0): ("and", {"A": a, "B": None}),
                    (0, 1, 0, 0): ("and", {"A": None, "B": b}),
                    (1, 0, 1, 1): ("or", {"A": a, "B": None}),
                    (1, 1, 0, 1): ("or", {"A": None, "B": b}),
                }
                if table not in shapes:
                    sys.exit(f"rev11_edits: FAIL no cell for the shift function {table}")
                kind, inputs = shapes[table]
                for input_pin, net in inputs.items():
                    if net is None:
                        inputs[input_pin] = invert(0 if input_pin == "A" else 1, near)
                edits.add(cell, LANE_CELLS[kind], near, {**inputs, "Y": output})
                lane_cells += 1
                for load, pin in pins:
                    edits.connect(load, pin, output)
                    rewired_loads += 1
            lane_cells += len(inverted)

        # Sweep the cells of release 1.0 that no longer have a load
        moved = {(load, pin) for loads in by_lane.values() for load, pin, _ in loads}
        remaining = {net: [entry for entry in base.loads.get(net, []) if entry not in moved] for net in pure}
        changed = True
        while changed:
            changed = False
            for cell in sorted(pure_cells - swept):
                output = base.output(cell)
                if remaining.get(output):
                    continue
                swept.add(cell)
                changed = True
                for pin, net in base.inputs(cell).items():
                    if net in remaining:
                        remaining[net] = [entry for entry in remaining[net] if entry != (cell, pin)]
        print(f"rev11_edits: polarization {polarization}, {len(pure)} nets carry shift functions, "
              f"{sum(len(loads) for loads in by_lane.values())} lane loads move to the lanes' own shift, {kept} loads stay")
    for cell in sorted(swept):
        edits.remove(cell)
    print(f"rev11_edits: {lane_cells} cells form the lanes' shift functions, {rewired_loads} pins rewired, "
          f"{len(swept)} cells of release 1.0 lose every load and are removed")

    # Read the revision in ID bit 12: OR the decode of word address 0 into the read data
    rdata = find_one(base, "u_regs.reg_rdata[12]$")
    address = [base.pins(find_one(base, f"u_bridge.reg_addr[{bit}]$"))["QN"] for bit in range(10)]
    near = where[rdata]
    groups = [address[0:4], address[4:8], address[8:10]]
    partial = []
    for group in groups:
        cell = edits.new_name("id_decode")
        pins = dict(zip("ABCD", group))
        flops = centroid([where[base.drivers[net][0]] for net in group])
        edits.add(cell, {4: "AND4x1_ASAP7_75t_L", 2: "AND2x2_ASAP7_75t_L"}[len(group)], flops, {**pins, "Y": f"{cell}_y"})
        partial.append(f"{cell}_y")
    select = edits.new_name("id_decode")
    edits.add(select, "AND3x1_ASAP7_75t_L", near, {"A": partial[0], "B": partial[1], "C": partial[2], "Y": f"{select}_y"})
    merge = edits.new_name("id_revision")
    edits.add(merge, "OR2x2_ASAP7_75t_L", near, {"A": base.pins(rdata)["D"], "B": f"{select}_y", "Y": f"{merge}_y"})
    edits.connect(rdata, "D", f"{merge}_y")
    print(f"rev11_edits: ID reads the revision through 5 cells beside {rdata}")

    # Spread the new flops over the eight chains, six each, each in front of
    # the nearest flop of the compute domain whose predecessor is one too
    chains = scan_chains(base)
    domain = {}

    def compute_domain(name):
        if name not in domain:
            domain[name] = clock_root(base, base.pins(name)["CLK"], gated_ok=True) == "clk" and base.master(name).startswith("SDF")
        return domain[name]

    places = []
    for chain, order in chains.items():
        for position in range(1, len(order)):
            if compute_domain(order[position]) and compute_domain(order[position - 1]):
                places.append((chain, order[position]))
    pairs = []
    for flop in new_flops:
        lane, stage, _bit = NEW_FLOP.match(flop).groups()
        x, y = where[f"g_lane[{lane}].u_lane.table_valid{max(int(stage), 2)}$_DFF_P_"]
        for chain, follower in places:
            fx, fy = where[follower]
            pairs.append((abs(fx - x) + abs(fy - y), flop, chain, follower))
    pairs.sort()
    per_chain = collections.Counter()
    placed = {}
    used = set()
    for distance, flop, chain, follower in pairs:
        if flop in placed or per_chain[chain] >= 6 or follower in used:
            continue
        placed[flop] = (chain, follower, distance)
        per_chain[chain] += 1
        used.add(follower)
    if len(placed) != len(new_flops):
        sys.exit("rev11_edits: FAIL not every new flop found a place on a chain")
    for flop, (chain, follower, distance) in sorted(placed.items()):
        link = base.pins(follower)["SI"]
        cell = edits.new_name("scan_link")
        edits.add(cell, LANE_CELLS["buffer"].replace("BUFx4f", "BUFx2"), where[base.drivers[link][0]], {"A": link, "Y": f"{cell}_y"})
        edits.lines.append(f"eco_connect {{{flop}}} SI {{{cell}_y}}")
        edits.connect(follower, "SI", flop_output[flop])
    lengths = {chain: len([name for name in order if base.master(name).startswith("SDF")]) + per_chain[chain]
               for chain, order in chains.items()}
    longest = max(distance for _, _, distance in placed.values())
    print(f"rev11_edits: scan chains of {sorted(set(lengths.values()))} flops, the longest new scan link {longest:.1f} um")

    with open(args.edits, "w") as handle:
        handle.write("# Generated by scripts/rev11_edits.py from the release 1.0 netlist and the synthesis of the patch\n")
        handle.write("\n".join(edits.lines) + "\n")
    summary = {
        "added": edits.added,
        "removed": edits.removed,
        "rewired": sorted(edits.rewired),
        "new_flops": new_flops,
        "chains": {str(chain): lengths[chain] for chain in lengths},
        "scan_links": {flop: [chain, follower] for flop, (chain, follower, _) in placed.items()},
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    if any(name.startswith("rev11_") for name in base.cells):
        sys.exit("rev11_edits: FAIL release 1.0 already has cells named rev11_")
    def names(items):
        return "".join(f'    "{name}",\n' for name in items)
    with open(args.frozen, "w") as handle:
        handle.write(f"""# Frozen check of the release 1.1 ECO against the layout of release 1.0
# Generated by scripts/rev11_edits.py; make rev11-eco writes it again, and the
# sign-off compares the two
[frozen]
start = "{args.start}"
keep = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 1.1 carries the shift with each sample and reads a revision in ID, made as a functional ECO on the routed database of release 1.0"
except = [
    # Added: the shift flops of each lane, whose clock pins join the free-running
    # leaves of the table-valid flops, and every cell that the ECO and its
    # repair added, all named rev11_
    "g_lane*.u_lane.shift*",
    "rev11_*",
    # Removed: buffers and decodes of the configured shift that lost every
    # load once the lanes take their own shift
{names(sorted(edits.removed))}    # Rewired: the LLR cones take the lanes' shift, six flops of each scan chain
    # take a new flop in front of them, and the read data of ID bit 12 takes the
    # revision
{names(sorted(edits.rewired))}]
""")
    print(f"rev11_edits: wrote {len(edits.lines)} edits to {args.edits}: {len(edits.added)} cells added, "
          f"{len(edits.removed)} removed, {len(edits.rewired)} rewired")


if __name__ == "__main__":
    main()
