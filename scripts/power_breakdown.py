#!/usr/bin/env python3
"""Breaks the workload power of sign-off's power run down by unit and group, with clock gate duties.

usage: power_breakdown.py NETLIST SIGNOFF_OUT [--report FILE]
"""
import argparse
import collections
import re
import statistics
import sys

CLOCK_PORTS = ("clk", "ds3_rclk0", "ds3_rclk1", "ds3_rclk2", "add_aclk", "spi_sck")
GROUPS = ("clock tree", "register clock pins", "register internals", "combinational", "sram", "pads")


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, connections)
    return cells


OUTPUTS = {"Q", "X", "Y", "GCLK", "Q_N", "p2c", "A_DOUT", "B_DOUT", "DOUT", "L_HI", "L_LO"}


def is_output(master, pin):
    return pin in OUTPUTS or (master.startswith("RM_") and "DOUT" in pin)


def index_nets(cells):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if not net or net.startswith("1'b"):
                continue
            if is_output(master, pin):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def is_flop(master):
    return re.match(r"sg13g2_(s?df|dll|dlh)", master) is not None


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master) is not None


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not name.startswith("u_core."):
        return None
    depth = 3 if parts[1].startswith("g_") and len(parts) > 3 else 2
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[1:depth]))


# CLOCK NETWORK
# Every cell reached from a clock pad's core side through repeaters, clock gates (CLK) and clock muxes is a
# clock cell. The sinks below a cell give it its unit and its gate.
def clock_network(cells, drivers, loads):
    roots = []
    for port in CLOCK_PORTS:
        pad = cells.get(f"u_pad_{port}.u_io")
        if pad is None:
            sys.exit(f"power_breakdown: no pad for clock port {port}")
        roots.append(pad[1]["p2c"])
    clock_cells, sinks_below, gate_of = set(), collections.defaultdict(list), {}
    stack = [(net, None, []) for net in roots]
    seen = set()
    while stack:
        net, gate, path = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master = cells[name][0]
            output = None
            if is_repeater(master) and pin == "A":
                output = cells[name][1].get("X") or cells[name][1].get("Y")
            elif "lgcp" in master and pin == "CLK":
                output = cells[name][1]["GCLK"]
            elif "mux" in master and pin in ("A0", "A1"):
                output = cells[name][1]["X"]
            if output is not None:
                clock_cells.add(name)
                stack.append((output, name if "lgcp" in master else gate, path + [name]))
            elif is_flop(master) or master.startswith("RM_"):
                gate_of[name] = gate
                for cell in path:
                    sinks_below[cell].append(name)
    return clock_cells, sinks_below, gate_of


# SIGN-OFF OUTPUTS
def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            sys.exit(f"power_breakdown: {path} has an unknown header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: cannot read '{line.strip()}' in {path}")
            power[fields[0]] = tuple(float(value) for value in fields[2:5])
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.strip())
            if match is None:
                if line.strip():
                    sys.exit(f"power_breakdown: cannot read '{line.strip()}' in {path}")
                continue
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("signoff_out")
    parser.add_argument("--report")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    drivers, loads = index_nets(cells)
    power = read_power(f"{args.signoff_out}/power/instances.tsv")
    activity = read_activity(f"{args.signoff_out}/activity/activity.tcl")
    clock_cells, sinks_below, gate_of = clock_network(cells, drivers, loads)
    missing = [name for name in cells if name not in power and not cells[name][0].startswith(("sg13g2_fill", "sg13g2_decap"))]
    if len(missing) > 0.01 * len(cells):
        sys.exit(f"power_breakdown: {len(missing)} cells have no power, e.g. {missing[:3]}")
    clk_rate = activity["clk"][0]

    # Clock pin share of a flop: the internal power of flops of its kind whose output never toggles while
    # their clock runs at the full rate, scaled by its own clock rate. It is an estimate from the workload.
    idle = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        if is_flop(master) and name in power:
            clock = activity.get(f"{name}.CLK", (0, 0))[0]
            output = activity.get(f"{name}.Q", (0, 0))[0]
            if clock > 0.99 * clk_rate and output == 0:
                idle[master].append(power[name][0])
    clock_pin = {master: statistics.median(values) for master, values in idle.items()}

    def unit_by_loads(name, depth=0):
        unit = unit_of(name)
        if unit or depth > 6:
            return unit
        for pin, net in cells[name][1].items():
            if is_output(cells[name][0], pin):
                for load, _ in loads.get(net, []):
                    found = unit_by_loads(load, depth + 1)
                    if found:
                        return found
        return None

    table = collections.defaultdict(lambda: collections.Counter())
    totals = collections.Counter()
    for name, (master, connections) in cells.items():
        if name not in power:
            continue
        internal, switching, leakage = power[name]
        total = internal + switching + leakage
        if master.startswith(("sg13g2_IOPad", "bondpad", "sg13g2_Corner", "sg13g2_Filler")):
            group, unit = "pads", "pads"
        elif master.startswith("RM_"):
            group, unit = "sram", unit_of(name) or "top"
        elif name in clock_cells:
            group = "clock tree"
            below = collections.Counter(unit_of(sink) or "top" for sink in sinks_below[name])
            unit = below.most_common(1)[0][0] if below else "top"
        elif is_flop(master):
            unit = unit_of(name) or "top"
            if master not in clock_pin:
                sys.exit(f"power_breakdown: no idle flop of kind {master} to estimate its clock pin")
            rate = activity.get(f"{name}.CLK", (0, 0))[0] / clk_rate
            share = min(total, clock_pin[master] * rate)
            table[unit]["register clock pins"] += share
            totals["register clock pins"] += share
            total -= share
            group = "register internals"
        else:
            group, unit = "combinational", unit_by_loads(name) or "top"
        table[unit][group] += total
        totals[group] += total

    lines = ["POWER BREAKDOWN", f"netlist {args.netlist}", f"sign-off power run {args.signoff_out}",
             "mW at the typical corner on the workload; register clock pins are an estimate (see the script)", ""]
    lines.append("unit\t" + "\t".join(GROUPS) + "\ttotal")
    for unit in sorted(table, key=lambda key: -sum(table[key].values())):
        row = table[unit]
        lines.append(unit + "\t" + "\t".join(f"{row[group] * 1e3:.3f}" for group in GROUPS)
                     + f"\t{sum(row.values()) * 1e3:.3f}")
    lines.append("all\t" + "\t".join(f"{totals[group] * 1e3:.3f}" for group in GROUPS)
                 + f"\t{sum(totals.values()) * 1e3:.3f}")

    lines += ["", "CLOCK GATES", "gate\tunit\tsinks\tenable duty\tenable toggles per us"]
    for name, (master, connections) in sorted(cells.items()):
        if "lgcp" in master:
            rate, duty = activity.get(f"{name}.GATE", (None, None))
            if rate is None:
                sys.exit(f"power_breakdown: no activity on {name}.GATE")
            sinks = sum(1 for sink, gate in gate_of.items() if gate == name)
            lines.append(f"{name}\t{unit_of(name)}\t{sinks}\t{duty:.4f}\t{rate / 1e6:.3f}")

    lines += ["", "UNGATED REGISTERS", "register\tunit\tflops\tinferred enable\toutput toggles per clock"]
    groups = collections.defaultdict(list)
    for name, gate in gate_of.items():
        master = cells[name][0]
        if gate is None and is_flop(master):
            register = re.sub(r"\[\d+\]$", "", re.sub(r"\$.*", "", name))
            groups[re.sub(r"\[\d+\]", "[*]", register)].append(name)
    for register, flops in sorted(groups.items(), key=lambda item: -len(item[1])):
        kinds = {re.search(r"\$_(\w+?)_", flop).group(1) if "$_" in flop else "-" for flop in flops}
        enable = "yes" if any("E" in kind for kind in kinds) else "no"
        toggles = statistics.mean(activity.get(f"{flop}.Q", (0, 0))[0] for flop in flops) / clk_rate
        lines.append(f"{register}\t{unit_of(flops[0])}\t{len(flops)}\t{enable}\t{toggles:.4f}")

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    print(text if not args.report else "\n".join(lines[:len(table) + 8]))


if __name__ == "__main__":
    main()
