#!/usr/bin/env python3
"""usage: check_sram_paths.py NETLIST [--memories NAME,...] [--report FILE]"""
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

MEMORIES = [f"u_core.u_es{store}.u_mem" for store in range(6)] + ["u_core.u_ph.u_mem", "u_core.u_cnt.u_mem"]
FUNCTIONAL_INPUTS = ["MEN", "WEN", "REN", "ADDR", "DIN", "BM"]
FUNCTIONAL_OUTPUTS = ["DOUT"]
# The march drives these BIST pins, each memory from registers of its own. BIST_EN and BIST_CLK are one net for
# every memory.
MARCH_INPUTS = ["BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_ADDR", "BIST_DIN"]
BIST_NAME = re.compile(r"u_march|u_mbist")
TEST_NAME = re.compile(r"u_test_ctrl\.|u_clk_rst\..*\.(u_mux|u_bypass)$")
TEST_PORTS = {"test_mode", "scan_en"}
CLOCK_PORTS = {"clk", "ds3_rclk0", "ds3_rclk1", "ds3_rclk2", "add_aclk", "spi_sck"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")

# The read port of u_ph feeds the bypass mux and the read-modify-write update by design, so only the other
# memories must have their capture registers right at DOUT.
DOUT_LOGIC_ALLOWED = {"u_core.u_ph.u_mem"}


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    for match in LIBERTY_ITEM.finditer(text):
        if match[1]:
            group, name = match[1], match[2].strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "sequential": False, "clock_gate": False, "memory": False,
                                               "pad": False, "constant": None})
                pin = None
            elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                pin = name
            elif cell is not None and group in ("ff", "latch", "statetable"):
                cell["sequential"] = True
            elif cell is not None and group == "memory":
                cell["memory"] = True
        elif match[7]:
            if stack:
                stack.pop()
            if len(stack) < 2:
                cell = None
        elif match[5] and cell is not None:
            attribute, value = match[5], match[6].strip().strip('"').strip()
            if attribute == "direction" and len(stack) == 3 and pin:
                cell["pins"][pin] = value
            elif attribute == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif attribute == "pad_cell" and value == "true":
                cell["pad"] = True
            elif attribute == "function" and len(stack) == 3 and value in ("0", "1"):
                cell["constant"] = value


def liberty_files(masters):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    files = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    files += [kit / f"sg13g2_sram/lib/{master}_typ_1p20V_25C.lib" for master in sorted(masters) if master.startswith("RM_IHPSG13_")]
    for path in files:
        if not path.is_file():
            raise CheckError(f"no Liberty file {path}")
    return files


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise CheckError(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def name(self):
        name = self.next().removeprefix("\\")
        if self.peek() == "[":
            self.next()
            name += f"[{self.next()}]"
            self.expect("]")
        return name

    def bits(self):
        # Most significant bit first, constants as '0 and '1
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.next()
            bits = []
            while True:
                bits += self.bits()
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"netlist: unexpected '{separator}' in a concatenation")
        if "'" in token:
            self.next()
            size, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            width = int(size) if size else 32
            return ["'" + str((number >> bit) & 1) for bit in reversed(range(width))]
        name = self.name()
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse(self):
        while self.peek() is not None:
            token = self.next()
            if token == "module":
                self.skip_statement()
            elif token in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.next().removeprefix("\\")
                    if width:
                        self.widths[name] = width
                    ports = [name] if not width else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    if token == "input":
                        self.inputs.update(ports)
                    elif token == "output":
                        self.outputs.update(ports)
                    if self.next() == ";":
                        break
            elif token == "assign":
                target = self.bits()
                self.expect("=")
                source = self.bits()
                self.expect(";")
                for left, right in zip(target, source):
                    self.cells[f"assign {left}"] = ("assign", {"A": right, "X": left})
            elif token == "endmodule":
                pass
            else:
                master = token
                if self.peek() == "#":
                    raise CheckError(f"netlist: parameters on {master} are not read")
                name = self.next().removeprefix("\\")
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    bits = self.bits()
                    self.expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.cells[name] = (master, pins)


# DESIGN GRAPH
class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if master == "assign":
                directions = {"A": "input", "X": "output"}
            elif master in library:
                directions = library[master]["pins"]
            else:
                raise CheckError(f"no Liberty cell for {master} ({name})")
            for pin, net in pins.items():
                direction = directions.get(pin.split("[")[0])
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin} ({name})")
                if net.startswith("'"):
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.origin = {}

    def master(self, name):
        return self.netlist.cells[name][0]

    def kind(self, name):
        master = self.master(name)
        if master == "assign":
            return "logic"
        cell = self.library[master]
        if cell["memory"]:
            return "memory"
        if cell["pad"]:
            return "pad"
        if cell["clock_gate"]:
            return "clock gate"
        if cell["sequential"]:
            return "register"
        if cell["constant"] is not None:
            return "constant"
        return "logic"

    def inputs(self, name):
        master, pins = self.netlist.cells[name]
        directions = {"A": "input"} if master == "assign" else self.library[master]["pins"]
        return [net for pin, net in pins.items() if directions.get(pin.split("[")[0]) == "input"]

    def outputs(self, name):
        master, pins = self.netlist.cells[name]
        directions = {"X": "output"} if master == "assign" else self.library[master]["pins"]
        return [net for pin, net in pins.items() if directions.get(pin.split("[")[0]) == "output"]

    def pad_port(self, name):
        pins = self.netlist.cells[name][1]
        return pins.get("pad", "")

    def source_origin(self, net):
        # What a net is computed from through logic, without recursion, since cones can be deep
        if net in self.origin:
            return self.origin[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.origin:
                pending.pop()
                continue
            if current.startswith("'"):
                self.origin[current] = {"constant"}
                pending.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.origin[current] = {"port"} if current in self.netlist.inputs else {"undriven"}
                pending.pop()
                continue
            cell = driver[0]
            kind = self.kind(cell)
            if kind == "register":
                self.origin[current] = {"bist"} if BIST_NAME.search(cell) else {"functional"}
            elif kind == "memory":
                self.origin[current] = {"functional"}
            elif kind == "constant":
                self.origin[current] = {"constant"}
            elif kind == "clock gate":
                self.origin[current] = {"clock"}
            elif kind == "pad":
                port = self.pad_port(cell).split("[")[0]
                self.origin[current] = {"test"} if port in TEST_PORTS else {"clock"} if port in CLOCK_PORTS else {"port"}
            else:
                missing = [net for net in self.inputs(cell) if net not in self.origin]
                if missing:
                    pending += missing
                    continue
                origin = set()
                for net in self.inputs(cell):
                    origin |= self.origin[net]
                if BIST_NAME.search(cell):
                    origin.add("bist")
                if TEST_NAME.search(cell):
                    origin.add("test")
                self.origin[current] = origin
            pending.pop()
        return self.origin[net]


# TRACES
def trace_back(design, net):
    cells, starts, seen = set(), set(), set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("'"):
            starts.add(("constant", current))
            continue
        driver = design.driver.get(current)
        if driver is None:
            starts.add(("port" if current in design.netlist.inputs else "undriven", current))
            continue
        cell = driver[0]
        kind = design.kind(cell)
        if kind == "logic":
            cells.add(cell)
            pending += design.inputs(cell)
        else:
            starts.add((kind, cell))
    return cells, starts


def trace_forward(design, net):
    cone, ends, seen = set(), [], set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.netlist.outputs:
            ends.append(("port", current, ""))
        for cell, pin in design.loads.get(current, []):
            if design.kind(cell) == "logic":
                cone.add(cell)
                pending += design.outputs(cell)
            else:
                ends.append((design.kind(cell), cell, pin))

    def longest(weight):
        depth = {}

        def reach(current):
            if current not in depth:
                depth[current] = None
                best = None
                for cell, pin in design.loads.get(current, []):
                    kind = design.kind(cell)
                    if kind == "logic":
                        for output in design.outputs(cell):
                            below = reach(output)
                            if below is not None:
                                best = max(best or 0, below + weight(cell))
                    elif kind == "register" and pin == "D" and not BIST_NAME.search(cell):
                        best = max(best or 0, 0)
                depth[current] = best
            return depth[current]

        reach(net)
        return depth

    cells = longest(lambda cell: 1)
    logic = longest(lambda cell: 0 if BUFFER.fullmatch(design.master(cell)) or design.master(cell) == "assign" else 1)
    on_path = {cell for cell in cone if any(cells.get(output) is not None for output in design.outputs(cell))}
    return on_path, ends, logic.get(net), cells.get(net)


def pin_list(pins):
    groups = defaultdict(list)
    for pin in pins:
        base, _, index = pin.partition("[")
        groups[base].append(int(index.rstrip("]")) if index else None)
    parts = []
    for base, indices in sorted(groups.items()):
        if indices == [None]:
            parts.append(base)
        else:
            parts.append(f"{base}[{','.join(str(index) for index in sorted(indices))}]")
    return " ".join(parts)


def test_cell(design, cell):
    # A generic cell counts where a BIST, test or clock signal meets functional logic, which is how a mux that
    # synthesis built from BIST logic shows in a flat netlist.
    if BIST_NAME.search(cell):
        return "is a BIST cell"
    if TEST_NAME.search(cell):
        return "is a test or clock mux"
    origins = [design.source_origin(net) for net in design.inputs(cell)]
    joining = set()
    for origin in origins:
        if "functional" not in origin:
            joining |= origin & {"bist", "test", "clock"}
    if joining and any("functional" in origin for origin in origins):
        return f"joins a {' and '.join(sorted(joining))} signal"
    return None


def check_memory(design, name):
    master, pins = design.netlist.cells[name]
    result = {"master": master, "traced": 0, "drivers": set(), "logic": set(), "captures": set(),
              "bist_captures": set(), "logic_depth": 0, "cell_depth": 0}
    findings = defaultdict(set)
    for pin, net in sorted(pins.items()):
        function = pin.split("[")[0].partition("_")[2]

        # INPUT PINS BACK TO THEIR REGISTERS
        if function in FUNCTIONAL_INPUTS:
            result["traced"] += 1
            cells, starts = trace_back(design, net)
            result["logic"] |= cells
            for kind, start in starts:
                if kind in ("register", "memory"):
                    result["drivers"].add(start)
                if kind in ("register", "memory") and BIST_NAME.search(start):
                    findings[f"BIST register {start} drives"].add(pin)
                elif kind == "undriven":
                    findings[f"undriven net {start} drives"].add(pin)
                elif kind == "clock gate":
                    findings[f"clock gate {start} drives"].add(pin)
                elif kind == "pad" and design.source_origin(design.outputs(start)[0]) & {"test", "clock"}:
                    findings[f"test or clock pad {start} drives"].add(pin)
            for cell in cells:
                reason = test_cell(design, cell)
                if reason:
                    findings[f"{design.master(cell)} {cell} {reason} in front of"].add(pin)

        # OUTPUT PINS FORWARD TO THEIR CAPTURE REGISTERS
        elif function in FUNCTIONAL_OUTPUTS:
            result["traced"] += 1
            cells, ends, logic_depth, cell_depth = trace_forward(design, net)
            for kind, cell, load_pin in ends:
                if kind == "register" and BIST_NAME.search(cell):
                    result["bist_captures"].add(cell)
                elif kind == "register" and load_pin != "D":
                    findings[f"pin {load_pin} of register {cell} is driven from"].add(pin)
                elif kind == "register":
                    result["captures"].add(cell)
            result["logic_depth"] = max(result["logic_depth"], logic_depth or 0)
            result["cell_depth"] = max(result["cell_depth"], cell_depth or 0)
            if logic_depth and name not in DOUT_LOGIC_ALLOWED:
                findings[f"logic before the capture registers ({logic_depth} cells) behind"].add(pin)
            for cell in cells:
                reason = test_cell(design, cell)
                if reason:
                    findings[f"{design.master(cell)} {cell} {reason} behind"].add(pin)

    result["findings"] = [f"{cause} {pin_list(pins)}" for cause, pins in sorted(findings.items())]
    return result


def march_drivers(design, name):
    """Registers in front of the BIST pins that the march drives."""
    _, pins = design.netlist.cells[name]
    drivers = set()
    for pin, net in pins.items():
        function = pin.split("[")[0].partition("_")[2]
        if function not in MARCH_INPUTS:
            continue
        _, starts = trace_back(design, net)
        drivers |= {start for kind, start in starts if kind == "register"}
    return drivers


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(usage=__doc__.strip().removeprefix("usage: "))
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--memories", default=",".join(MEMORIES))
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        if not args.netlist.is_file():
            raise CheckError(f"no netlist at {args.netlist}")
        netlist = Netlist(args.netlist)
        masters = {master for master, _ in netlist.cells.values()} - {"assign"}
        library = {}
        for path in liberty_files(masters):
            read_liberty(path, library)
        design = Design(netlist, library)

        expected = args.memories.split(",")
        found = sorted(name for name, (master, _) in netlist.cells.items() if master.startswith("RM_IHPSG13_"))
        if sorted(expected) != found:
            raise CheckError(f"memories in the netlist {found}, expected {sorted(expected)}")

        lines.append(f"{'memory':<20} {'master':<32} {'pins':>5} {'drivers':>8} {'logic':>6} {'captures':>9} "
                     f"{'bist':>5} {'depth':>6} {'found':>6}")
        results = {name: check_memory(design, name) for name in expected}
        for name, result in results.items():
            depth = f"{result['logic_depth']}/{result['cell_depth']}"
            lines.append(f"{name:<20} {result['master']:<32} {result['traced']:>5} {len(result['drivers']):>8} "
                         f"{len(result['logic']):>6} {len(result['captures']):>9} {len(result['bist_captures']):>5} "
                         f"{depth:>6} {len(result['findings']):>6}")
        lines.append("")
        lines.append("pins: functional pin bits traced; drivers: registers and memories in front of the inputs; "
                     "logic: cells between them;")
        lines.append("captures and bist: functional and BIST registers on DOUT; depth: most logic cells, then most "
                     "cells with buffers, from DOUT to a functional capture register")
        # A register that reaches the BIST pins of two memories would let a fault at one memory's pin fail both.
        shared = defaultdict(set)
        for name in expected:
            for register in march_drivers(design, name):
                shared[register].add(name)
        for register, names in sorted(shared.items()):
            if len(names) > 1:
                results[sorted(names)[0]]["findings"].append(
                    f"BIST register {register} drives the BIST pins of {', '.join(sorted(names))}")
        lines.append(f"march pin registers: {len(shared)}, each in front of one memory: "
                     f"{sum(1 for names in shared.values() if len(names) == 1)}")
        for name, result in results.items():
            if result["traced"] == 0:
                result["findings"].append("no functional pin traced")
            for finding in result["findings"]:
                lines.append(f"{name}: {finding}")
                failed = True
    except CheckError as error:
        lines.append(f"cannot check: {error}")
        failed = True

    lines.append("SRAM paths: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
