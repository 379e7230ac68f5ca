import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL LAYOUTS
# Every master that the DEF places must come from a GDS file. A master found only in a LEF would be drawn
# from its abstract, which passes the merge but fails the rule decks.
known = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    known.update(cell.name for cell in library.each_cell())

masters = set()
with open(args.def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
missing = sorted(masters - known)
if missing:
    sys.exit(f"no layout for {', '.join(missing)}")

# DEF WITH CELL LAYOUTS
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.macro_resolution_mode = 0
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"top cells {tops}, expected {args.top} alone")

# Obstruction layers appear only where a cell was drawn from its LEF.
obstructions = set()
with open(args.map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "LEFOBS":
            obstructions.add((int(fields[2]), int(fields[3])))
abstract = [str(layout.get_info(index)) for index in layout.layer_indexes()
            if (layout.get_info(index).layer, layout.get_info(index).datatype) in obstructions
            and not layout.top_cell().bbox_per_layer(index).empty()]
if abstract:
    sys.exit(f"cells drawn from LEF abstracts: {abstract}")

layout.write(args.out)
print(f"{args.out}: {len(masters)} masters, die {layout.top_cell().dbbox()}")
