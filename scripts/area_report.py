#!/usr/bin/env python3
"""Standard-cell area of the layout databases by class, by unit and by register group."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_MASTERS = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                "RM_IHPSG13_1P_256x32_c2_bm_bist"]
LEFS = [PLATFORM / "lef/sg13g2_stdcell.lef", PLATFORM / "lef/sg13g2_io.lef", PLATFORM / "lef/bondpad_70x70.lef"]
LEFS += [KIT / f"sg13g2_sram/lef/{master}.lef" for master in SRAM_MASTERS]
LIBERTY = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
           KIT / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
LIBERTY += [KIT / f"sg13g2_sram/lib/{master}_slow_1p08V_125C.lib" for master in SRAM_MASTERS]

# Cells outside the standard-cell area, by master
EXCLUDED = [
    ("SRAMs", re.compile(r"^RM_IHPSG13_")),
    ("pad cells", re.compile(r"^sg13g2_(IOPad|Corner|Filler\d)")),
    ("bond pads", re.compile(r"^bondpad_")),
    ("fillers", re.compile(r"^sg13g2_(fill|decap)_")),
    ("taps", re.compile(r"^sg13g2_\w*tap")),
]

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|slgcp)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)_")

# Cells that the layout adds, by instance name. Clock tree buffers are those that drive a clock net instead.
LAYOUT_NAMES = [
    ("hold cells", re.compile(r"^hold\d+$")),
    ("clock taps", re.compile(r"^clk_tap_")),
    ("signal trees", re.compile(r"_tree_|_tree$|_icg_scan_en\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|split|wire)\d+$")),
    ("antenna diodes", re.compile(r"^ANTENNA_")),
]
CLOCK_NAME = re.compile(r"^(clk_|clkbuf_)|_upright\d+$|^ph_a_clk_delay\d+$")

CLASSES = ["scan flops", "clock gates", "logic", "synthesis buffers", "ties", "spare clusters",
           "clock tree buffers", "clock taps", "hold cells", "signal trees", "repair buffers", "antenna diodes"]

# Units by instance name, first match wins
UNITS = [
    ("es_ctrl", r"u_core\.g_store\[\d+\]\.u_es_ctrl\."),
    ("pack", r"u_core\.g_port\[\d+\]\.u_pack\."),
    ("demux", r"u_core\.g_port\[\d+\]\.g_ds2\[\d+\]\.u_demux\."),
    ("framer", r"u_core\.g_port\[\d+\]\.u_framer\."),
    ("rx", r"u_core\.g_port\[\d+\]\.u_rx\."),
    ("smoother", r"u_core\.u_smoother\."),
    ("mapper", r"u_core\.u_mapper\."),
    ("add_if", r"u_core\.u_add_if\."),
    ("cnt_ctrl", r"u_core\.u_cnt_ctrl\."),
    ("regs", r"u_core\.u_regs\."),
    ("spi", r"u_core\.u_spi\."),
    ("mbist engines", r"u_core\.(u_march|g_march_es\[\d+\]\.u_march\w*|u_march_ph\w*|u_march_cnt\w*)\."),
    ("mbist_ctrl", r"u_core\.u_mbist\."),
    ("clk_rst", r"u_core\.u_clk_rst\."),
    ("test_ctrl", r"u_core\.u_test_ctrl\."),
    ("spares", r"u_core\.u_spares\.|spare_\d+_"),
    ("store memories", r"u_core\.u_es\d\."),
    ("phase memory", r"u_core\.u_ph\."),
    ("counter memory", r"u_core\.u_cnt\."),
    ("pads", r"u_pad_"),
    ("top", r"u_core\."),
]
UNIT_RULES = [(unit, re.compile("^" + pattern)) for unit, pattern in UNITS]
UNIT_ORDER = [unit for unit, _ in UNITS] + ["unattributed"]
UNLOADED = "unloaded "

FLOP_SUFFIX = re.compile(r"\$_(DFFE?)_([NP]+[01]?P?)_$")


def fail(message):
    print(f"area_report: FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    for unit, rule in UNIT_RULES:
        if rule.match(name):
            return unit
    return None


# KIT FILES
def read_lefs(paths):
    masters, macro, pin = {}, None, None
    for path in paths:
        if not path.is_file():
            fail(f"missing LEF {path}")
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro, pin = None, None
    for name, macro in masters.items():
        if macro["size"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return masters


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing Liberty {path}")
        cell = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


# DEF
def read_def(path):
    """Components and signal nets of a DEF. Every statement of both sections must parse."""
    if not path.is_file():
        fail(f"missing DEF {path}")
    components, nets = {}, []
    counts, found = {}, set()
    section, current, current_line = None, None, 0
    component_line = re.compile(r"^- (\S+) (\S+)(?: \+ .*)? ;$")
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS) (\d+) ;$", text)
                if match:
                    section = match.group(1)
                    counts[section] = int(match.group(2))
                    found.add(section)
                continue
            if current is None and text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                match = component_line.match(text)
                if not match:
                    fail(f"{path}:{number}: unparsed component line: {text[:80]}")
                components[unescape(match.group(1))] = match.group(2)
                continue
            # NETS
            # The connections all come before the first option, so the routing after it is only scanned for ";".
            if current is None:
                if not text.startswith("- "):
                    fail(f"{path}:{number}: unparsed net line: {text[:80]}")
                current, current_line, use, in_head = [], number, "SIGNAL", True
            if in_head:
                head, plus, _ = text.partition("+ ")
                current.append(head.rstrip(" ;") if not plus else head)
                in_head = not plus
            match = re.search(r"\+ USE (\w+)", text)
            if match:
                use = match.group(1)
            if text.endswith(";"):
                nets.append(parse_net(" ".join(current), use, path, current_line))
                current = None
    for needed in ("COMPONENTS", "NETS"):
        if needed not in found:
            fail(f"{path} has no {needed} section")
        if section is not None:
            fail(f"{path} ends inside its {section} section")
    if len(components) != counts["COMPONENTS"]:
        fail(f"{path}: {len(components)} components read, the header gives {counts['COMPONENTS']}")
    if len(nets) != counts["NETS"]:
        fail(f"{path}: {len(nets)} nets read, the header gives {counts['NETS']}")
    return components, nets


def parse_net(head, use, path, number):
    words = head.split()
    name = unescape(words[1])
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    rest = re.sub(r"\( \S+ \S+ \)", "", " ".join(words[2:])).strip()
    if rest:
        fail(f"{path}:{number}: unparsed connection in net {name}: {rest[:80]}")
    return name, use, [(unescape(inst), unescape(pin)) for inst, pin in pins]


# CONNECTIVITY
class Netlist:
    def __init__(self, components, nets, masters):
        self.master = components
        self.drives = defaultdict(list)          # instance -> nets on its outputs
        self.inputs = defaultdict(list)          # instance -> (net, pin) on its inputs
        self.loads = {}                          # net -> [(instance, pin)]
        self.driver = {}                         # net -> instance
        self.port_nets = set()                   # nets on a port of the top
        for name, use, pins in nets:
            if use in ("POWER", "GROUND"):
                continue
            loads = []
            for inst, pin in pins:
                if inst == "PIN":
                    self.port_nets.add(name)
                    continue
                if inst not in components:
                    fail(f"net {name} names {inst}, which is no component")
                lef_pin = masters[components[inst]]["pins"].get(pin)
                if lef_pin is None:
                    fail(f"net {name}: {components[inst]} has no pin {pin}")
                if lef_pin["use"] in ("POWER", "GROUND"):
                    continue
                direction = lef_pin["direction"]
                if direction == "OUTPUT":
                    if name in self.driver:
                        fail(f"net {name} has two drivers, {self.driver[name]} and {inst}")
                    self.driver[name] = inst
                    self.drives[inst].append(name)
                elif direction == "INPUT":
                    loads.append((inst, pin))
                    self.inputs[inst].append((name, pin))
                elif direction != "INOUT":
                    fail(f"pin {pin} of {components[inst]} has no direction")
            self.loads[name] = loads
        self.clock_nets = self.find_clock_nets()

    def find_clock_nets(self):
        """Nets that reach a clock pin through buffers, inverters and clock muxes alone."""
        clock_nets = set()
        for net, loads in self.loads.items():
            for inst, pin in loads:
                master = self.master[inst]
                if (pin == "CLK" and SEQUENTIAL.match(master)) or (pin.endswith("_CLK") and master.startswith("RM_")):
                    clock_nets.add(net)
                    break
        pending = list(clock_nets)
        while pending:
            net = pending.pop()
            driver = self.driver.get(net)
            if driver is None:
                continue
            if not (BUFFER.match(self.master[driver]) or self.master[driver].startswith("sg13g2_mux2")):
                continue
            for source, _ in self.inputs[driver]:
                if source not in clock_nets:
                    clock_nets.add(source)
                    pending.append(source)
        return clock_nets

    def unloaded(self, inst):
        """A cell whose outputs reach no input pin and no port, or that has no output at all."""
        return not any(self.loads[net] or net in self.port_nets for net in self.drives.get(inst, ()))

    def endpoint_unit(self, inst):
        master = self.master[inst]
        if master.startswith("sg13g2_IOPad"):
            return "pads"
        if SEQUENTIAL.match(master) or master.startswith("RM_IHPSG13_"):
            return unit_of(inst) or "top"
        return None

    def reach(self):
        """For every combinational cell, the units of the sequential cells, macros and pads that its outputs
        reach first."""
        return post_order(self, lambda inst: [load for net in self.drives.get(inst, ()) for load, _ in self.loads[net]])

    def output_reach(self, inst, memo, skip_pins):
        units = set()
        for net in self.drives.get(inst, ()):
            for load, pin in self.loads[net]:
                if pin in skip_pins:
                    continue
                unit = self.endpoint_unit(load)
                units |= {unit} if unit is not None else memo.get(load, frozenset())
        return units

    def clock_source(self, inst):
        """The first cell on the clock pin's net, back through buffers and inverters."""
        net = next((net for net, pin in self.inputs[inst] if pin == "CLK"), None)
        seen = 0
        while net is not None and seen < 100:
            driver = self.driver.get(net)
            if driver is None:
                return f"port net {net}"
            master = self.master[driver]
            if not BUFFER.match(master):
                return driver
            net = next((net for net, pin in self.inputs[driver]), None)
            seen += 1
        fail(f"clock of {inst} cannot be traced")


# CLASSES
def classify(name, master, synthesis, netlist):
    for label, rule in EXCLUDED:
        if rule.match(master):
            return label, True
    if re.match(r"^spare_\d+_", name) or name.startswith("u_core.u_spares.spare_q["):
        return "spare clusters", False
    if SEQUENTIAL.match(master):
        return ("clock gates" if "slgcp" in master else "scan flops"), False
    if master.startswith("sg13g2_tie"):
        return "ties", False
    if name in synthesis:
        return ("synthesis buffers" if master.startswith("sg13g2_buf_") else "logic"), False
    for label, rule in LAYOUT_NAMES:
        if rule.search(name):
            return label, False
    if BUFFER.match(master):
        if any(net in netlist.clock_nets for net in netlist.drives.get(name, ())):
            return "clock tree buffers", False
        if CLOCK_NAME.search(name):
            # A trunk tap whose roots the clock balance moved away stays in place on the tree with no load.
            if netlist.unloaded(name) and any(net in netlist.clock_nets for net, _ in netlist.inputs[name]):
                return "clock tree buffers", False
            fail(f"{name} ({master}) is named as a clock buffer but drives no clock net")
    fail(f"{name} ({master}) is in no class: it is not in the synthesis netlist and matches no layout name")


def read_synthesis_names(path):
    if not path.is_file():
        fail(f"missing synthesis netlist {path}")
    names = set()
    cell = re.compile(r"^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(path):
        match = cell.match(line)
        if match:
            names.add(unescape(match.group(2)))
    if not names:
        fail(f"{path} holds no cell")
    return names


# REGISTER GROUPS
def split_register(name):
    """u_core.g_port[1].u_pack.g_word[3].bits[5]$_DFF_PN0_ gives the group u_core.g_port[*].u_pack.g_word[*].bits,
    the scope indices (1, 3), the register's own indices (5,) and the synthesis kind DFF."""
    suffix = FLOP_SUFFIX.search(name)
    if not suffix:
        fail(f"register {name} has no synthesis suffix such as $_DFF_PN0_")
    base = name[:suffix.start()]
    depth, cut = 0, -1
    for index, char in enumerate(base):
        depth += char == "["
        depth -= char == "]"
        if char == "." and depth == 0:
            cut = index
    scope, register = base[:cut], base[cut + 1:]
    match = re.match(r"^(\w+)((?:\[\d+\])*)$", register)
    if not match:
        fail(f"register {name}: unparsed register name {register}")
    own = tuple(int(value) for value in re.findall(r"\[(\d+)\]", match.group(2)))
    scope_indices = tuple(int(value) for value in re.findall(r"\[(\d+)\]", scope))
    group = re.sub(r"\[\d+\]", "[*]", scope) + "." + match.group(1)
    return group, scope_indices, own, suffix.group(1)


def read_duty(path):
    """Rows of enable_duty.py's table: (instance path, enable group) -> (mean, max)."""
    if not path.is_file():
        fail(f"missing duty table {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("run ") or not lines[1].split()[:2] == ["instance", "enable"]:
        fail(f"{path} is not a table of enable_duty.py")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        match = re.match(r"^(\S+)\s+(.+?)\s+(\d+)\s+(\d+|-)\s+([0-9.]+)\s+([0-9.]+)$", line)
        if not match:
            fail(f"{path}:{number}: unparsed duty line: {line[:80]}")
        rows[(match.group(1), match.group(2))] = (float(match.group(5)), float(match.group(6)))
    return lines[0], rows


# REPORT
def area_of(masters, master):
    width, height = masters[master]["size"]
    return width * height


def class_table(title, components, classes, masters):
    cells, area, excluded = defaultdict(int), defaultdict(float), defaultdict(lambda: [0, 0.0])
    for name, master in components.items():
        label, outside = classes[name]
        if outside:
            excluded[label][0] += 1
            excluded[label][1] += area_of(masters, master)
        else:
            cells[label] += 1
            area[label] += area_of(masters, master)
    total = sum(area.values())
    lines = [f"{title}", f"{'class':24s} {'cells':>8s} {'area_um2':>12s} {'share':>7s}"]
    for label in CLASSES:
        if cells[label]:
            lines.append(f"{label:24s} {cells[label]:8d} {area[label]:12.1f} {100 * area[label] / total:6.2f}%")
    lines.append(f"{'standard cells':24s} {sum(cells.values()):8d} {total:12.1f} {100.0:6.2f}%")
    for label, (count, value) in sorted(excluded.items()):
        lines.append(f"{'excluded: ' + label:24s} {count:8d} {value:12.1f}")
    return lines, total, area


def unit_table(title, components, classes, masters, share_of):
    """share_of(name) gives {unit: fraction} for a standard cell."""
    columns = ["scan flops", "clock gates", "logic", "synthesis buffers", "ties", "spare clusters", "clock tree"]
    rest = "other layout"
    table = defaultdict(lambda: defaultdict(float))
    for name, master in components.items():
        label, outside = classes[name]
        if outside:
            continue
        if label in ("clock tree buffers", "clock taps"):
            label = "clock tree"
        column = label if label in columns else rest
        for unit, fraction in share_of(name).items():
            table[unit][column] += fraction * area_of(masters, master)
    heads = columns + [rest]
    unloaded = sorted(unit for unit in table if unit.startswith(UNLOADED))
    rows = [unit for unit in UNIT_ORDER if unit in table] + unloaded
    width = max([16] + [len(unit) for unit in rows])
    lines = [title, f"{'unit':{width}s} " + " ".join(f"{head[:12]:>12s}" for head in heads)
             + f" {'total':>12s} {'share':>7s}"]
    grand = sum(sum(row.values()) for row in table.values())
    for unit in rows:
        row = table[unit]
        lines.append(f"{unit:{width}s} " + " ".join(f"{row[head]:12.1f}" for head in heads)
                     + f" {sum(row.values()):12.1f} {100 * sum(row.values()) / grand:6.2f}%")
    lines.append(f"{'all':{width}s} " + " ".join(f"{sum(table[u][head] for u in table):12.1f}" for head in heads)
                 + f" {grand:12.1f} {100.0:6.2f}%")
    if unloaded:
        area = sum(sum(table[unit].values()) for unit in unloaded)
        lines.append(f"cells that drive no load, in rows of their own: {len(unloaded)}, {area:.1f} um2")
    return lines, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synthesis", type=Path, required=True, help="synthesis netlist (haramosh.v)")
    parser.add_argument("--scan", type=Path, required=True, help="DEF of the scan stage")
    parser.add_argument("--placed", type=Path, help="DEF of detailed placement")
    parser.add_argument("--routed", type=Path, help="DEF of the final stage")
    parser.add_argument("--floorplan-report", type=Path, help="check_floorplan.rpt whose scan netlist area must agree")
    parser.add_argument("--duty", type=Path, help="table of scripts/enable_duty.py on the workload run")
    parser.add_argument("--groups", type=Path, help="write the register groups here as tab-separated rows")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    masters = read_lefs(LEFS)
    liberty = read_liberty_areas(LIBERTY)
    synthesis = read_synthesis_names(args.synthesis)
    report = []

    # SCAN NETLIST
    components, scan = load_stage(args.scan, masters)
    classes = {name: classify(name, master, synthesis, scan) for name, master in components.items()}

    # MASTERS
    # Corners, pad fillers and bond pads are physical cells with no Liberty view. Areas here are the LEF outlines,
    # as in the floorplan check, while synthesis reports the Liberty areas.
    used = sorted(set(components.values()))
    differing, physical = [], []
    for master in used:
        if master not in liberty:
            if not re.match(r"^(sg13g2_Corner|sg13g2_Filler\d+|bondpad_)", master):
                fail(f"{master} has no area in the Liberty files")
            physical.append(master)
            continue
        difference = area_of(masters, master) - liberty[master]
        if abs(difference) > 0.001:
            count = sum(1 for value in components.values() if value == master)
            differing.append(f"{master}: LEF {area_of(masters, master):.4f}, Liberty {liberty[master]:.4f} um2, "
                             f"{count} cells, {count * difference:+.1f} um2")
    report += ["MASTERS", f"{len(used)} masters in the scan netlist, {len(used) - len(physical)} with a Liberty area; "
               f"LEF width x height differs from it for {len(differing)}:"] + differing
    report += [f"without Liberty: {' '.join(physical)}", ""]

    # FLOORPLAN FIGURE
    # The floorplan check counts every sg13g2_ cell but the pad cells, pad fillers and corners.
    floorplan_rule = sum(area_of(masters, master) for master in components.values()
                         if master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler"))
                         and master != "sg13g2_Corner")
    report += ["SCAN NETLIST", f"{args.scan}: {floorplan_rule:.1f} um2 of standard cells by the floorplan check's rule"]
    if args.floorplan_report:
        if not args.floorplan_report.is_file():
            fail(f"missing floorplan report {args.floorplan_report}")
        match = re.search(r"scan netlist (\d+) um2", args.floorplan_report.read_text())
        if not match:
            fail(f"{args.floorplan_report} gives no scan netlist area")
        if abs(float(match.group(1)) - floorplan_rule) > 1.0:
            fail(f"scan netlist {floorplan_rule:.1f} um2 here, {match.group(1)} um2 in {args.floorplan_report}")
        report.append(f"{args.floorplan_report}: scan netlist {match.group(1)} um2, equal within 1 um2")
    report.append("")

    lines, scan_total, _ = class_table(f"CLASSES, scan netlist ({args.scan})", components, classes, masters)
    if abs(scan_total - floorplan_rule) > 1.0:
        fail(f"classes sum to {scan_total:.1f} um2, the floorplan rule gives {floorplan_rule:.1f} um2")
    report += lines + [""]

    # UNITS
    # A cell with a unit in its name belongs to it. Any other cell belongs to the units of the registers, clock
    # gates, macros and output pads that its outputs reach first, in equal shares. A cell that drives no load has
    # nothing to reach, so it gets a row of its own under its name. Every other cell must find a unit.
    forward = scan.reach()
    backward = reach_backward(scan)

    def fan_out_shares(name, netlist, reached):
        unit = unit_of(name)
        if unit is not None:
            return {unit: 1.0}
        units = reached.get(name, frozenset())
        if units:
            return {unit: 1.0 / len(units) for unit in units}
        if netlist.unloaded(name):
            return {f"{UNLOADED}{name}": 1.0}
        fail(f"{name} ({netlist.master[name]}) has no unit: its name matches none, and its outputs drive loads "
             f"that reach no register, clock gate, macro or pad")

    def fan_in_shares(name):
        unit = unit_of(name)
        if unit is not None:
            return {unit: 1.0}
        units = backward.get(name, frozenset())
        if not units:
            return {"unattributed": 1.0}
        return {unit: 1.0 / len(units) for unit in units}

    scan_shares = {name: fan_out_shares(name, scan, forward) for name in components if not classes[name][1]}
    lines, _ = unit_table("UNITS, scan netlist, by fan-out", components, classes, masters,
                          lambda name: scan_shares[name])
    report += lines + [""]
    # Ties and other cells without inputs have no fan-in, so they stay unattributed in this table.
    lines, _ = unit_table("UNITS, scan netlist, by fan-in (for comparison)", components, classes, masters,
                          fan_in_shares)
    report += lines + [""]

    # REGISTER GROUPS
    report += register_groups(scan, components, classes, masters, forward, args.duty, args.groups)

    # LATER STAGES
    for label, path in (("placed", args.placed), ("routed", args.routed)):
        if path is None:
            continue
        stage_components, netlist = load_stage(path, masters)
        stage_classes = {name: classify(name, master, synthesis, netlist)
                         for name, master in stage_components.items()}
        lines, _, _ = class_table(f"CLASSES, {label} ({path})", stage_components, stage_classes, masters)
        report += lines + [""]
        # Cells of the scan netlist keep its attribution, so the stitched chains do not move logic between units.
        stage_forward = netlist.reach()

        def stage_share(name, netlist=netlist, reached=stage_forward):
            return scan_shares[name] if name in scan_shares else fan_out_shares(name, netlist, reached)

        lines, _ = unit_table(f"UNITS, {label}, by fan-out", stage_components, stage_classes, masters, stage_share)
        report += lines + [""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"area_report: wrote {args.out}")


def load_stage(path, masters):
    components, nets = read_def(path)
    unknown = sorted(set(components.values()) - set(masters))
    if unknown:
        fail(f"{path}: {', '.join(unknown)} in no LEF")
    return components, Netlist(components, nets, masters)


def reach_backward(netlist):
    """The units of the registers, macros and input pads whose outputs reach each combinational cell."""
    return post_order(netlist, lambda inst: [netlist.driver[net] for net, _ in netlist.inputs.get(inst, ())
                                             if net in netlist.driver])


def post_order(netlist, neighbours):
    """Units of the first sequential cells, macros or pads met from each combinational cell, without recursion,
    since buffer chains run deep. A combinational loop stops the report, because the rule has no answer there."""
    memo, active = {}, set()
    empty = frozenset()
    for start in netlist.master:
        if start in memo or netlist.endpoint_unit(start) is not None:
            continue
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if inst in memo:
                continue
            others = neighbours(inst)
            if not expanded:
                if inst in active:
                    fail(f"combinational loop through {inst}")
                active.add(inst)
                stack.append((inst, True))
                stack += [(other, False) for other in others
                          if other not in memo and netlist.endpoint_unit(other) is None]
                continue
            units = set()
            for other in others:
                unit = netlist.endpoint_unit(other)
                units |= {unit} if unit is not None else memo[other]
            memo[inst] = frozenset(units) if units else empty
            active.discard(inst)
    return memo


def register_groups(netlist, components, classes, masters, forward, duty_path, table_path):
    duty_title, duty = read_duty(duty_path) if duty_path else ("no duty table given", {})
    groups = defaultdict(lambda: {"flops": [], "kinds": set(), "clocks": set(), "readers": set(), "area": 0.0})
    for name, master in components.items():
        if classes[name][0] not in ("scan flops", "spare clusters") or not SEQUENTIAL.match(master) \
                or "slgcp" in master:
            continue
        group, scope, own, kind = split_register(name)
        entry = groups[group]
        entry["flops"].append((scope, own))
        entry["kinds"].add(kind)
        entry["area"] += area_of(masters, master)
        source = netlist.clock_source(name)
        if "slgcp" in components.get(source, ""):
            entry["clocks"].add(re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_icg$", "", source)))
        else:
            pad = re.match(r"^u_pad_(\w+)\.u_io$", source)
            entry["clocks"].add(f"{pad.group(1)} ungated" if pad else re.sub(r"\[\d+\]", "[*]", source) + " ungated")
        entry["readers"] |= netlist.output_reach(name, forward, ("SCD", "SCE"))

    lines = ["REGISTER GROUPS", f"duty: {duty_title}",
             f"{'group':64s} {'shape':>12s} {'flops':>6s} {'area_um2':>10s} {'enable':>6s} "
             f"{'gate duty':>17s} {'readers':28s} clock"]
    measured = unmeasured = 0
    rows = [["group", "width", "count", "flops", "area_um2", "enable", "gate_duty_mean_max", "readers", "clock"]]
    for group, entry in sorted(groups.items(), key=lambda item: -item[1]["area"]):
        scopes = {scope for scope, _ in entry["flops"]}
        per_scope = len(entry["flops"]) // len(scopes)
        dims = [len({own[i] for _, own in entry["flops"] if len(own) > i}) for i in range(
            max(len(own) for _, own in entry["flops"]))]
        width = "x".join(str(d) for d in dims) if dims else "1"
        shape = f"{width} x {len(scopes)}" if len(scopes) > 1 else width
        if per_scope * len(scopes) != len(entry["flops"]):
            shape += " (uneven)"
        enable = "+".join(sorted("yes" if kind == "DFFE" else "no" for kind in entry["kinds"]))
        clocks = sorted(entry["clocks"])
        gate_duty = [duty[(clock, "gate")] for clock in clocks if (clock, "gate") in duty]
        if gate_duty:
            text = "/".join(f"{mean:.5f}/{high:.5f}" for mean, high in gate_duty)
            measured += 1
        elif any(not clock.endswith(" ungated") for clock in clocks):
            text = "not measured"
            unmeasured += 1
        else:
            text = "-"
        readers = ", ".join(sorted(entry["readers"])) or "none"
        lines.append(f"{group:64s} {shape:>12s} {len(entry['flops']):6d} {entry['area']:10.1f} {enable:>6s} "
                     f"{text:>17s} {readers:28s} {' '.join(clocks)}")
        rows.append([group, width, len(scopes), len(entry["flops"]), f"{entry['area']:.1f}", enable, text, readers,
                     " ".join(clocks)])
    lines += [f"{len(groups)} groups, {sum(len(e['flops']) for e in groups.values())} registers, "
              f"{sum(e['area'] for e in groups.values()):.1f} um2; gate duty found for {measured} groups, "
              f"missing for {unmeasured} gated groups", ""]

    # Groups by clocking: behind a clock gate, or on a free clock with or without a load enable
    kinds = defaultdict(lambda: [0, 0, 0.0])
    for entry in groups.values():
        gated = any(not clock.endswith(" ungated") for clock in entry["clocks"])
        enable = "DFFE" in entry["kinds"]
        key = ("gated" if gated else "ungated") + (", load enable" if enable else ", no load enable")
        kinds[key][0] += 1
        kinds[key][1] += len(entry["flops"])
        kinds[key][2] += entry["area"]
    lines += ["REGISTER GROUPS BY CLOCKING", f"{'clocking':32s} {'groups':>7s} {'flops':>7s} {'area_um2':>11s}"]
    for key in sorted(kinds):
        count, flops, area = kinds[key]
        lines.append(f"{key:32s} {count:7d} {flops:7d} {area:11.1f}")
    lines.append("")
    if table_path:
        table_path.parent.mkdir(parents=True, exist_ok=True)
        with open(table_path, "w", newline="") as file:
            csv.writer(file, delimiter="\t").writerows(rows)
    return lines


if __name__ == "__main__":
    main()
