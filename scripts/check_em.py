#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

NETS = ["VDD", "VSS"]
EM_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
             "Node1 Y location", "Current"]

# The LEF's limits hold for 11 years at 105 C. Halving them covers 125 C, the slow corner's temperature.
DERATE = 0.5

# The pad's supply port at the bond pad edge is 70 um wide on Metal2 to TopMetal2. The pad is rated as if
# only Metal2 carried the current there, because the cell's own metal behind the port is not in the LEF.
PAD_PORT_WIDTH_UM = 70.0
PAD_PORT_LAYER = "Metal2"
PAD_EDGE_UM = 1.0

POWER_TOLERANCE = 0.01
PAD_SHARE_MIN = 0.98


class CheckError(Exception):
    pass


# TECHNOLOGY
def read_lef(path):
    layers = {}
    order = []
    layer = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        line = line.split("#")[0].strip()
        match = re.fullmatch(r"LAYER\s+(\S+)", line)
        if match:
            layer = {"name": match[1], "type": None, "density": None, "ohms": None}
            continue
        if layer is None:
            continue
        if line == f"END {layer['name']}":
            layers[layer["name"]] = layer
            order.append(layer["name"])
            layer = None
        elif match := re.fullmatch(r"TYPE\s+(\w+)\s*;", line):
            layer["type"] = match[1]
        elif match := re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line):
            layer["density"] = float(match[1])
        elif match := re.fullmatch(r"RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;", line):
            layer["ohms"] = float(match[1])
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    if not routing:
        raise CheckError(f"{path} has no routing layers")
    cuts = {}
    for lower, upper in zip(routing, routing[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        cut = [name for name in between if layers[name]["type"] == "CUT"]
        if len(cut) != 1:
            raise CheckError(f"{path} has no single cut layer between {lower} and {upper}")
        cuts[(lower, upper)] = cuts[(upper, lower)] = cut[0]
    return layers, cuts


def layer_value(layers, name, key):
    value = layers.get(name, {}).get(key)
    if value is None:
        raise CheckError(f"the LEF gives no {key} for {name}")
    return value


# SOLVER OUTPUT
NODE = re.compile(r"Node_(\w+?)_(-?\d+)_(-?\d+)$")


def read_deck(path, vias_only=False):
    resistors = {}
    sources = []
    taps = defaultdict(list)
    sinks = defaultdict(float)
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("*") or fields[0].startswith("."):
                continue
            kind = fields[0][0]
            try:
                if kind == "R" and len(fields) == 4 and fields[3].startswith("R="):
                    ohms = float(fields[3][2:])
                    if fields[2].startswith("ITermNode_"):
                        taps[fields[2]].append(fields[1])
                        continue
                    if fields[1].startswith("ITermNode_"):
                        taps[fields[1]].append(fields[2])
                        continue
                    first, second = NODE.match(fields[1]), NODE.match(fields[2])
                    if not first or not second:
                        raise ValueError
                    if not vias_only or first[1] != second[1]:
                        resistors[(fields[1], fields[2])] = ohms
                elif kind == "I" and len(fields) == 5 and fields[3] == "DC" and "0" in fields[1:3]:
                    sinks[fields[2] if fields[1] == "0" else fields[1]] += abs(float(fields[4]))
                elif kind == "V" and len(fields) == 5 and fields[3] == "DC":
                    float(fields[4])
                    sources.append(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not resistors:
        raise CheckError(f"{path} holds no resistor")

    # A cell's current counts in full at each node its pin is tied to, which only errs high.
    drawn = defaultdict(float)
    for term, amps in sinks.items():
        if NODE.match(term):
            drawn[term] += amps
        elif taps[term]:
            for target in taps[term]:
                drawn[target] += amps
        else:
            raise CheckError(f"{path}: sink {term} is tied to no node")
    return resistors, sources, drawn, sum(sinks.values())


def read_currents(path):
    pieces = []
    try:
        file = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with file:
        rows = csv.reader(file)
        if next(rows, None) != EM_HEADER:
            raise CheckError(f"{path} has no current table header")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                pieces.append((row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000),
                               row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000),
                               abs(float(row[6]))))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {','.join(row)}")
    if not pieces:
        raise CheckError(f"{path} holds no current")
    return pieces


def node(layer, x, y):
    return f"Node_{layer}_{x}_{y}"


def place(x0, y0, x1, y1):
    return f"{x0 / 1000:.3f},{y0 / 1000:.3f} to {x1 / 1000:.3f},{y1 / 1000:.3f}"


def resistance(resistors, first, second):
    return resistors.get((first, second), resistors.get((second, first)))


# WIRE WIDTH
# The solver reports a rail as one piece where the deck splits it at each cell's tap, so such a piece takes
# the series resistance of the deck's pieces along it. Its current is only known at one point, so the taps
# inside it are added to it.
def wire_index(resistors):
    index = defaultdict(list)
    for (first, second), ohms in resistors.items():
        a, b = NODE.match(first), NODE.match(second)
        if a[1] != b[1]:
            continue
        x0, y0, x1, y1 = int(a[2]), int(a[3]), int(b[2]), int(b[3])
        if y0 == y1:
            index[(a[1], "y", y0)].append((min(x0, x1), max(x0, x1), ohms))
        elif x0 == x1:
            index[(a[1], "x", x0)].append((min(y0, y1), max(y0, y1), ohms))
    return index


def series(index, drawn, layer, x0, y0, x1, y1):
    if y0 == y1:
        key, low, high = (layer, "y", y0), min(x0, x1), max(x0, x1)
        inner_node = lambda position: node(layer, position, y0)
    else:
        key, low, high = (layer, "x", x0), min(y0, y1), max(y0, y1)
        inner_node = lambda position: node(layer, x0, position)
    parts = [(start, end, ohms) for start, end, ohms in index.get(key, []) if start >= low and end <= high]
    length = sum(end - start for start, end, _ in parts)
    if not parts or length != high - low:
        return None, 0.0
    inner = {start for start, _, _ in parts} - {low, high}
    return sum(ohms for _, _, ohms in parts), sum(drawn.get(inner_node(position), 0.0) for position in inner)


# PADS
# A pad's current is the sum over the pieces that cross its cell's outline. Current that passes along the pad
# ring through a pad is counted twice, so the figure is an upper bound.
def pad_current(pieces, outline):
    x0, y0, x1, y1 = (value * 1000 for value in outline)
    edge = PAD_EDGE_UM * 1000

    def inside(x, y):
        return x0 + edge < x < x1 - edge and y0 + edge < y < y1 - edge

    return sum(amps for _, ax, ay, _, bx, by, amps in pieces if inside(ax, ay) != inside(bx, by))


def check_net(net, directory, layers, cuts, pads):
    resistors, sources, drawn, drawn_amps = read_deck(directory / f"{net}.sp")
    raised = read_deck(directory / f"{net}.cuts.sp", vias_only=True)[0]
    pieces = read_currents(directory / f"{net}.em.csv")
    if not sources:
        raise CheckError(f"{net}.sp has no source")
    if not drawn:
        raise CheckError(f"{net}.sp has no sink")
    index = wire_index(resistors)
    worst = {}
    counts = defaultdict(int)
    for layer0, x0, y0, layer1, x1, y1, amps in pieces:
        first, second = node(layer0, x0, y0), node(layer1, x1, y1)
        where = place(x0, y0, x1, y1)
        ohms = resistance(resistors, first, second)
        if layer0 == layer1:
            if x0 != x1 and y0 != y1 or (x0, y0) == (x1, y1):
                raise CheckError(f"{net}: {layer0} piece {where} is no straight wire")
            if ohms is None:
                ohms, taps = series(index, drawn, layer0, x0, y0, x1, y1)
                amps += taps
                where += " with its taps"
            if ohms is None or ohms <= 0:
                raise CheckError(f"{net}: no resistor of the deck matches {layer0} {where}")
            length_um = (abs(x1 - x0) + abs(y1 - y0)) / 1000
            width_um = layer_value(layers, layer0, "ohms") * length_um / ohms
            limit_ma = layer_value(layers, layer0, "density") * width_um * DERATE
            item, size, current_ma = layer0, f"{width_um:.2f} um", amps * 1000
        else:
            cut = cuts.get((layer0, layer1))
            if cut is None:
                raise CheckError(f"{net}: via piece {layer0} to {layer1} at {where} joins no adjacent layers")
            higher = resistance(raised, first, second)
            if ohms is None or higher is None or higher <= ohms:
                raise CheckError(f"{net}: no via resistor of the decks matches {layer0} to {layer1} at {where}")
            count = 1 / (higher - ohms)
            if abs(count - round(count)) > 0.05:
                raise CheckError(f"{net}: via {layer0} to {layer1} at {where} has {count:.2f} cuts")
            count = round(count)
            limit_ma = layer_value(layers, cut, "density") * DERATE
            item, size, current_ma = cut, f"{count} cuts", amps * 1000 / count
        counts[item] += 1
        ratio = current_ma / limit_ma
        if item not in worst or ratio > worst[item][0]:
            worst[item] = (ratio, current_ma, limit_ma, size, where)
    pad_rows = [(name, pad_current(pieces, outline) * 1000) for name, outline in pads]
    return worst, counts, pad_rows, drawn_amps * 1000


def read_grid(directory):
    path = directory / "grid.txt"
    power = volts = None
    pads = defaultdict(list)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        try:
            if fields[0] == "power" and len(fields) == 2:
                power = float(fields[1])
            elif fields[0] == "supply" and len(fields) == 2:
                volts = float(fields[1])
            elif fields[0] == "pad" and len(fields) == 7 and fields[1] in NETS:
                pads[fields[1]].append((fields[2], tuple(float(value) for value in fields[3:])))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unparsed line: {line}")
    if power is None or not volts:
        raise CheckError(f"{path} gives no power or supply voltage")
    for net in NETS:
        if not pads[net]:
            raise CheckError(f"{path} names no {net} pad")
    return power, volts, pads


def signoff_power(path):
    try:
        return float(json.loads(Path(path).read_text())["figures"]["power_mw"])
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} gives no power_mw figure")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid", type=Path)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        layers, cuts = read_lef(args.lef)
        power_w, volts, pads = read_grid(args.grid)
        expected_mw = signoff_power(args.signoff_report)
        if abs(power_w * 1000 - expected_mw) > POWER_TOLERANCE * expected_mw:
            failures.append(f"grid power {power_w * 1000:.2f} mW differs from sign-off's {expected_mw:.2f} mW")
        drawn_ma = power_w / volts * 1000
        pad_rating_ma = PAD_PORT_WIDTH_UM * layer_value(layers, PAD_PORT_LAYER, "density") * DERATE
        lines.append(f"power {power_w * 1000:.2f} mW (sign-off {expected_mw:.2f} mW), "
                     f"{drawn_ma:.2f} mA at {volts} V")
        lines.append(f"limits: LEF DC current density x {DERATE} (105 C to 125 C), vias per cut")
        lines.append("")
        lines.append(f"{'net':5} {'layer':10} {'pieces':>7} {'worst mA':>10} {'size':>11} {'limit mA':>10} "
                     f"{'ratio':>7}  where")
        pad_lines = []
        for net in NETS:
            worst, counts, pad_rows, sink_ma = check_net(net, args.grid, layers, cuts, pads[net])
            if abs(sink_ma - drawn_ma) > POWER_TOLERANCE * drawn_ma:
                failures.append(f"{net} sinks draw {sink_ma:.2f} mA, not {drawn_ma:.2f} mA")
            for item in sorted(worst, key=lambda name: list(layers).index(name)):
                ratio, current_ma, limit_ma, size, where = worst[item]
                lines.append(f"{net:5} {item:10} {counts[item]:7d} {current_ma:10.4f} {size:>11} {limit_ma:10.3f} "
                             f"{ratio:7.4f}  {where}")
                if ratio > 1:
                    failures.append(f"{net} {item} carries {current_ma:.3f} mA over {size}, "
                                    f"limit {limit_ma:.3f} mA (ratio {ratio:.3f}) at {where}")
            pad_total = sum(current for _, current in pad_rows)
            for name, current in pad_rows:
                pad_lines.append(f"{net:5} {name:20} {current:10.3f} {pad_rating_ma:10.1f} "
                                 f"{current / pad_rating_ma:7.4f}")
                if current > pad_rating_ma:
                    failures.append(f"pad {name} carries {current:.2f} mA, rating {pad_rating_ma:.1f} mA")
            pad_lines.append(f"{net:5} {'all pads':20} {pad_total:10.3f}")
            if pad_total < PAD_SHARE_MIN * drawn_ma:
                failures.append(f"the {net} pads carry {pad_total:.2f} mA of {drawn_ma:.2f} mA")
        lines.append("")
        lines.append(f"pad rating: {PAD_PORT_WIDTH_UM:.0f} um of {PAD_PORT_LAYER} x {DERATE}")
        lines.append(f"{'net':5} {'pad':20} {'mA':>10} {'rating mA':>10} {'ratio':>7}")
        lines.extend(pad_lines)
    except CheckError as error:
        print(f"check_em: cannot check: {error}", file=sys.stderr)
        return 2

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("EM FAIL" if failures else "EM PASS")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
