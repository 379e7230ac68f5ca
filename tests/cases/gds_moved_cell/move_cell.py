#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

SITE = 0.48

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
# A spare inverter: the flow's spare stage names it, so the name does not follow the synthesis. The inverter of
# the 1.3 layout that this case moved before, _034030_, is gone from the 1.4 netlist.
parser.add_argument("--instance", default="spare_00_inv_2_0")
parser.add_argument("--sites", type=int, default=1)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()

# The reader keeps each instance name of the DEF as property 1.
found = [inst for inst in top.each_inst() if inst.prop_id and inst.property(1) == args.instance]
if len(found) != 1:
    sys.exit(f"expected one instance {args.instance} in {args.input}, found {len(found)}")
inst = found[0]
before = inst.dbbox()
inst.transform(db.Trans(int(round(args.sites * SITE / layout.dbu)), 0))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"{args.instance} ({layout.cell(inst.cell_index).name}) moved from {before} to {inst.dbbox()}")
