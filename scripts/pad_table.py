#!/usr/bin/env python3
"""usage: pad_table.py [--floorplan TCL] [--top SV] [--mode NAME=SDC ...] [--out RST] [--check]"""
import argparse
import os
import re
import sys
import tkinter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func=constraints/func.sdc", "shift=constraints/shift.sdc", "mbist=constraints/mbist.sdc"]
SIDES = {"IO_WEST": "west", "IO_NORTH": "north", "IO_EAST": "east", "IO_SOUTH": "south"}

# KIT PAD CELLS
# Direction, drive and the rail on the board side of each pad cell.
CELLS = {
    "sg13g2_IOPadIn": ("in", "", "IOVDD"),
    "sg13g2_IOPadOut4mA": ("out", "4 mA", "IOVDD"),
    "sg13g2_IOPadOut16mA": ("out", "16 mA", "IOVDD"),
    "sg13g2_IOPadOut30mA": ("out", "30 mA", "IOVDD"),
    "sg13g2_IOPadVdd": ("supply", "", "VDD"),
    "sg13g2_IOPadVss": ("supply", "", "VSS"),
    "sg13g2_IOPadIOVdd": ("supply", "", "IOVDD"),
    "sg13g2_IOPadIOVss": ("supply", "", "IOVSS"),
}

# The constraints give no launch edge. spi_miso leaves a register on the falling edge of SCK, so its
# clock-to-out counts from that edge.
FALLING_LAUNCH = {"spi_miso"}


def fail(message):
    print(f"pad table: FAIL: {message}")
    sys.exit(1)


# PAD ORDER
def read_pad_order(path, tcl):
    text = path.read_text() if path.is_file() else fail(f"no floorplan script at {path}")
    start = text.find("set pad_sides {")
    if start < 0:
        fail(f"{path} sets no pad_sides")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    tcl.eval(text[start:end + 1])
    sides = tcl.splitlist(tcl.eval("set pad_sides"))
    order = []
    for row, names in zip(sides[0::2], sides[1::2]):
        if row not in SIDES:
            fail(f"unknown pad row {row} in {path}")
        for position, name in enumerate(tcl.splitlist(names), start=1):
            order.append((SIDES[row], position, name))
    return order


# PADS OF THE CHIP TOP
def read_top(path):
    text = path.read_text() if path.is_file() else fail(f"no chip top at {path}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+logic\s+(\[\d+:\d+\])?\s*(\w+)", text, re.M):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = "out" if direction == "output" else "in"
        else:
            ports[name] = "out" if direction == "output" else "in"
    pads = {}
    for wrapper, name, body in re.findall(r"^\s*(pad_\w+)\s+u_pad_(\w+)\s*\((.*?)\);", text, re.M):
        signal = re.search(r"\.pad\s*\(\s*([\w\[\]]+)\s*\)", body)
        wrapper_file = path.parent / f"{wrapper}.sv"
        if not wrapper_file.is_file():
            fail(f"no wrapper {wrapper_file} for u_pad_{name}")
        cell = re.search(r"(sg13g2_\w+)\s+u_io\b", wrapper_file.read_text())
        if not cell:
            fail(f"{wrapper_file} holds no kit pad cell")
        pads[name] = {"cell": cell[1], "signal": signal[1] if signal else None}
    return ports, pads


# CONSTRAINTS
class Constraints:
    VALUE_FLAGS = {"-clock", "-name", "-period", "-waveform", "-from", "-to", "-through", "-lib_cell", "-pin",
                   "-fall_to", "-rise_to", "-fall_from", "-rise_from", "-input_transition_rise",
                   "-input_transition_fall"}

    def __init__(self, tcl, ports):
        self.tcl = tcl
        self.ports = ports
        self.clocks = {}
        self.delays = []
        self.loads = {}
        self.cases = {}
        self.false_paths = []
        self.max_delays = []
        handlers = {
            "create_clock": self.create_clock, "set_input_delay": self.io_delay("in"),
            "set_output_delay": self.io_delay("out"), "set_load": self.set_load,
            "set_case_analysis": self.set_case_analysis, "set_false_path": self.set_false_path,
            "set_max_delay": self.set_max_delay, "set_multicycle_path": self.ignore,
            "set_clock_uncertainty": self.ignore, "set_timing_derate": self.ignore,
            "set_driving_cell": self.ignore, "get_ports": self.get_ports, "get_clocks": self.get_clocks,
            "get_pins": self.get_pins, "all_inputs": self.all_inputs, "all_outputs": self.all_outputs,
            "all_clocks": self.all_clocks, "all_registers": self.get_pins, "get_fanin": self.get_pins,
        }
        for name, handler in handlers.items():
            tcl.createcommand(name, handler)

    def parse(self, args):
        flags, values, positional = set(), {}, []
        args = list(args)
        while args:
            word = args.pop(0)
            if word in self.VALUE_FLAGS:
                values[word] = self.tcl.splitlist(args.pop(0))
            elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
                flags.add(word)
            else:
                positional.extend(self.tcl.splitlist(word))
        return flags, values, positional

    def objects(self, words, kind):
        return [word.split(":", 1)[1] for word in words if word.startswith(kind + ":")]

    def get_ports(self, *args):
        _, _, patterns = self.parse(args)
        found = []
        for pattern in patterns:
            regex = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
            matches = [port for port in self.ports if re.fullmatch(regex, port)]
            if not matches:
                fail(f"get_ports {pattern} finds no port")
            found += matches
        return " ".join(f"port:{port}" for port in found)

    def get_clocks(self, *args):
        _, _, names = self.parse(args)
        for name in names:
            if name not in self.clocks:
                fail(f"get_clocks {name} finds no clock")
        return " ".join(f"clock:{name}" for name in names)

    # Only ports are tabled, and no netlist is read, so pins, registers and fan-in are never found.
    def get_pins(self, *args):
        return ""

    def all_inputs(self, *args):
        flags, _, _ = self.parse(args)
        sources = {port for clock in self.clocks.values() for port in clock["ports"]}
        return " ".join(f"port:{port}" for port, direction in self.ports.items()
                        if direction == "in" and not ("-no_clocks" in flags and port in sources))

    def all_outputs(self, *args):
        return " ".join(f"port:{port}" for port, direction in self.ports.items() if direction == "out")

    def all_clocks(self, *args):
        return " ".join(f"clock:{name}" for name in self.clocks)

    def create_clock(self, *args):
        _, values, positional = self.parse(args)
        ports = self.objects(positional, "port")
        name = values.get("-name", ports)[0]
        waveform = [float(edge) for edge in values.get("-waveform", [])]
        period = float(values["-period"][0])
        self.clocks[name] = {"period": period, "ports": ports, "fall": waveform[1] if waveform else period / 2}
        return ""

    def io_delay(self, direction):
        def record(*args):
            flags, values, positional = self.parse(args)
            clock = [word.removeprefix("clock:") for word in values.get("-clock", [])]
            numbers = [word for word in positional if re.fullmatch(r"-?[\d.]+", word)]
            if len(clock) != 1 or len(numbers) != 1:
                fail(f"unreadable port delay {' '.join(args)}")
            bounds = [bound for bound in ("max", "min") if f"-{bound}" in flags] or ["max", "min"]
            for port in self.objects(positional, "port"):
                self.delays.append({"direction": direction, "port": port, "clock": clock[0],
                                    "bounds": bounds, "value": float(numbers[0])})
            return ""
        return record

    def set_load(self, *args):
        _, _, positional = self.parse(args)
        value = float(positional[0])
        for port in self.objects(positional[1:], "port"):
            self.loads[port] = value
        return ""

    def set_case_analysis(self, *args):
        _, _, positional = self.parse(args)
        for port in self.objects(positional[1:], "port"):
            self.cases[port] = positional[0]
        return ""

    def set_false_path(self, *args):
        flags, values, _ = self.parse(args)
        self.false_paths.append({"hold_only": "-hold" in flags and "-setup" not in flags,
                                 "from": self.objects(values.get("-from", []), "port"),
                                 "from_any": bool(values.get("-from")),
                                 "to": self.objects(values.get("-to", []), "port"),
                                 "to_any": bool(values.get("-to"))})
        return ""

    def set_max_delay(self, *args):
        _, values, positional = self.parse(args)
        self.max_delays.append({"value": float(positional[0]),
                                "from": self.objects(values.get("-from", []), "port"),
                                "to": self.objects(values.get("-to", []), "port"),
                                "to_any": bool(values.get("-to")), "from_any": bool(values.get("-from"))})
        return ""

    def ignore(self, *args):
        return ""


def read_mode(path, ports):
    tcl = tkinter.Tcl()
    constraints = Constraints(tcl, ports)
    if not path.is_file():
        fail(f"no constraints at {path}")
    try:
        tcl.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        fail(f"{path}: {error}")
    return constraints


# TABLE ENTRIES
def port_delays(constraints, port):
    delays = [delay for delay in constraints.delays if delay["port"] == port]
    clocks = {delay["clock"] for delay in delays}
    if len(clocks) > 1:
        fail(f"{port} is timed to {sorted(clocks)}")
    bounds = {}
    for delay in delays:
        for bound in delay["bounds"]:
            bounds[bound] = delay["value"]
    return (clocks.pop() if clocks else None), bounds, any(delay["bounds"] == ["max", "min"] for delay in delays)


def timing_entry(constraints, port, direction, mode):
    if port in constraints.cases:
        return f"tied {constraints.cases[port]}"
    for name, clock in constraints.clocks.items():
        if port in clock["ports"]:
            return f"clock {clock['period']:g} ns"
    if direction == "out" and any(port in path["to"] and not path["from_any"] and not path["hold_only"]
                                  for path in constraints.false_paths):
        return "masked"

    clock, bounds, single = port_delays(constraints, port)
    if clock is None or set(bounds) != {"max", "min"}:
        fail(f"{port} has no {'input' if direction == 'in' else 'output'} delay in {mode}")
    side = "from" if direction == "in" else "to"
    other = "to_any" if direction == "in" else "from_any"
    bound = [limit["value"] for limit in constraints.max_delays if port in limit[side] and not limit[other]]
    hold_cut = any(port in path[side] and not path[other] and path["hold_only"] for path in constraints.false_paths)
    if single and bounds["max"] == 0 and bound and hold_cut:
        return f"async, {bound[0]:.1f} on chip"

    if direction == "in":
        text = f"{clock} {bounds['max']:.1f} / {bounds['min']:.1f}"
    else:
        period = constraints.clocks[clock]["period"]
        if port in FALLING_LAUNCH:
            text = f"{clock} fall {period - constraints.clocks[clock]['fall'] - bounds['max']:.1f} / {bounds['min']:.1f}"
        else:
            text = f"{clock} {period - bounds['max']:.1f} / {bounds['min']:.1f}"
    if bound:
        text += f", {bound[0]:.1f} on chip"
    return text


def clock_entry(constraints, port):
    if port in constraints.cases:
        return "static"
    for name, clock in constraints.clocks.items():
        if port in clock["ports"]:
            return name
    clock, bounds, single = port_delays(constraints, port)
    return clock or ""


def build_rows(order, ports, pads, modes):
    rows = []
    seen = set()
    for number, (side, position, name) in enumerate(order, start=1):
        if name not in pads:
            fail(f"pad {name} of the floorplan has no instance u_pad_{name} in the chip top")
        pad = pads[name]
        if pad["cell"] not in CELLS:
            fail(f"pad {name} uses {pad['cell']}, which the table does not know")
        direction, drive, rail = CELLS[pad["cell"]]
        row = {"no": str(number), "side": f"{side} {position}", "cell": pad["cell"], "drive": drive,
               "supply": rail}
        if direction == "supply":
            row.update(signal=f"{rail} ({name})", dir="supply", clock="", load="")
            row.update({mode: "" for mode in modes})
        else:
            signal = pad["signal"]
            if signal not in ports:
                fail(f"pad {name} connects {signal}, which is no port of the chip top")
            if ports[signal] != direction:
                fail(f"pad {name} is an {direction} cell on the {ports[signal]} port {signal}")
            seen.add(signal)
            first = next(iter(modes.values()))
            loads = {constraints.loads.get(signal) for constraints in modes.values()}
            if direction == "out" and (None in loads or len(loads) != 1):
                fail(f"output {signal} has no load, or different loads by mode")
            row.update(signal=signal, dir=direction, clock=clock_entry(first, signal),
                       load=f"{loads.pop():g} pF" if direction == "out" else "")
            row.update({mode: timing_entry(constraints, signal, direction, mode)
                        for mode, constraints in modes.items()})
        rows.append(row)
    missing = sorted(set(ports) - seen)
    if missing:
        fail(f"ports without a pad in the floorplan: {', '.join(missing)}")
    if len(rows) != len(pads):
        fail(f"the floorplan places {len(rows)} pads, the chip top has {len(pads)}")
    return rows


# OUTPUT
def render(rows, modes, sources):
    columns = ["no", "side", "signal", "dir", "cell", "drive", "supply", "clock", "load"] + list(modes)
    widths = [max(len(column), *(len(row[column]) for row in rows)) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [f".. Generated by scripts/pad_table.py from {', '.join(sources)}.",
             "   Run make pad-table after changing any of them, and do not edit this file.", "",
             rule, line(columns), rule]
    lines += [line([row[column] for column in columns]) for row in rows]
    lines += [rule]
    return "\n".join(lines) + "\n"


# SIGN-OFF COMPARISON
def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().removeprefix("usage: "))
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--top", default="rtl/haramosh.sv")
    parser.add_argument("--mode", action="append", help="NAME=SDC, in table order")
    parser.add_argument("--out", default="doc/pad_table.rst")
    parser.add_argument("--check", action="store_true", help="fail if the output file is not current")
    args = parser.parse_args()

    order = read_pad_order(ROOT / args.floorplan, tkinter.Tcl())
    ports, pads = read_top(ROOT / args.top)
    modes = {}
    for entry in args.mode or MODES:
        name, sdc = entry.split("=", 1)
        modes[name] = read_mode(Path(sdc), ports)

    rows = build_rows(order, ports, pads, modes)
    sources = [args.floorplan, args.top] + [entry.split("=", 1)[1] for entry in args.mode or MODES]
    text = render(rows, modes, sources)

    out = ROOT / args.out
    if args.check:
        if not out.is_file() or out.read_text() != text:
            fail(f"{args.out} is not current, run make pad-table")
        print(f"pad table: {args.out} is current, {len(rows)} pads")
    else:
        out.write_text(text)
        print(f"pad table: {len(rows)} pads written to {args.out}")


if __name__ == "__main__":
    os.chdir(ROOT)
    main()
