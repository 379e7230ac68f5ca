import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--manifest", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--seal", default="sealring")
parser.add_argument("--fill", action="append", default=[])
args = parser.parse_args()

design = None
die = None
expected = {}
with open(args.manifest) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "design":
            design = words[1]
        elif words and words[0] == "die":
            die = (float(words[1]), float(words[2]))
        elif words and words[0] == "cells":
            expected[words[1]] = int(words[2])
if design is None or die is None or not expected:
    sys.exit(f"{args.manifest} gives no design, die or cells")

# TOP CELL
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"{args.gds} has the top cells {', '.join(tops)}, not {design} alone")
top = layout.top_cell()
box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - die[0]) > 0.001 \
        or abs(box.height() - die[1]) > 0.001:
    sys.exit(f"{design} spans {box}, the die 0,0 to {die[0]},{die[1]}")

# PLACED CELLS
# Every cell of the database stands in the top cell as often as the netlist has it, and has a layout of its own.
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
faults = []
for name, count in sorted(expected.items()):
    if placed[name] != count:
        faults.append(f"{name} {placed[name]} of {count}")
    elif layout.cell(name).bbox().empty():
        faults.append(f"{name} has no shapes")
for name in [args.seal] + args.fill:
    if not placed[name]:
        faults.append(f"no {name}")
if faults:
    sys.exit(f"{args.gds} differs from the database: {', '.join(faults)}")

lines = [
    "READ-BACK OF THE GDS",
    f"layout {args.gds}",
    f"top {design}, {box.width():.3f} x {box.height():.3f} um, {len(list(layout.each_cell()))} cells",
    f"placed cells: {sum(expected.values())} of {len(expected)} masters as in the database",
    "seal ring and fill: " + ", ".join(f"{name} {placed[name]}" for name in [args.seal] + args.fill),
]
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
