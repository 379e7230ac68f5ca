import argparse
import collections
import sys

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
VIAS = {"Via1", "Via2", "Via3", "Via4"}
FILLER, NOFILL = 22, 23

# The seal ring and the kit's Activ, GatPoly and TopMetal fill are instances of these cells in the top cell.
# Our Metal1 to Metal5 fill is shapes of the top cell itself.
TAKEN_CELLS = ["sealring", "Act_FILL_CELL", "GatP_FILL_CELL", "TM1_FILL_CELL", "TM2_FILL_CELL"]
KEEP_CELL = "eco_fill_kept"

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["take", "finish"])
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--release", help="the GDS of the release whose fill is taken over")
parser.add_argument("--layers", nargs="*", default=[], help="layers that the ECO changed")
parser.add_argument("--top", required=True)
args = parser.parse_args()


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"{path}: top cells {tops}, expected {args.top} alone")
    return layout, layout.top_cell()


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def top_layers(layout, top):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not top.shapes(index).is_empty()}


# FINISH
# The keep-out that held the fill script off the unchanged metals goes again, with its cell.
if args.step == "finish":
    layout, top = read(args.input)
    if not layout.has_cell(KEEP_CELL):
        sys.exit(f"{args.input} has no cell {KEEP_CELL}")
    layout.delete_cell(layout.cell(KEEP_CELL).cell_index())
    write(layout, args.output)
    print(f"{args.output}: keep-out {KEEP_CELL} removed")
    sys.exit(0)

# CHANGED LAYERS
unknown = [name for name in args.layers if name not in METALS and name not in VIAS]
if unknown:
    sys.exit(f"no fill can be redone here for {', '.join(unknown)}: only Metal1 to Metal5 and their vias")
refill = [name for name in METALS if name in args.layers]
kept = [name for name in METALS if name not in args.layers]

layout, top = read(args.input)
release, release_top = read(args.release)

# WHAT THE RELEASE ADDED TO THE MERGE
# Everything in the release's top cell must be either in the new merge or taken over here. Anything else
# means that the release GDS was made another way, and taking over its fill would not be safe.
masters = collections.Counter(release.cell(inst.cell_index).name for inst in release_top.each_inst())
strange = sorted(name for name in masters if name not in TAKEN_CELLS and not layout.has_cell(name))
fill_layers = {(number, FILLER) for number in METALS.values()}
strange += sorted(f"{layer}/{datatype}" for layer, datatype in top_layers(release, release_top)
                  - top_layers(layout, top) - fill_layers)
if strange:
    sys.exit(f"the release top cell holds what neither the merge nor the take-over has: {', '.join(map(str, strange))}")
for name in TAKEN_CELLS:
    if masters[name] == 0:
        sys.exit(f"the release has no instance of {name}")
    if layout.has_cell(name):
        sys.exit(f"the merge has a cell {name} of its own")
for name, number in METALS.items():
    if release_top.shapes(release.layer(number, FILLER)).is_empty():
        sys.exit(f"the release has no {name} fill in its top cell")
    if not top.shapes(layout.layer(number, FILLER)).is_empty():
        sys.exit(f"the merge has {name} fill in its top cell")

# SEAL RING AND KIT FILL
for name in TAKEN_CELLS:
    source = release.cell(name)
    target = layout.create_cell(name)
    target.copy_tree(source)
    count = 0
    for inst in release_top.each_inst():
        if inst.cell_index != source.cell_index():
            continue
        array = inst.cell_inst.dup()
        array.cell_index = target.cell_index()
        if inst.prop_id:
            top.insert(array, layout.properties_id(release.properties(inst.prop_id)))
        else:
            top.insert(array)
        count += inst.size()
    print(f"{name}: {count} instances taken over")

# METAL FILL OF UNCHANGED LAYERS
for name in kept:
    number = METALS[name]
    source = release_top.shapes(release.layer(number, FILLER))
    top.shapes(layout.layer(number, FILLER)).insert(source)
    print(f"{name}: {source.size()} fill shapes taken over")

# The fill script honours the nofill datatype, so a box over the die on each kept metal leaves that metal
# to the fill taken over. Its density is still measured with the rest.
keep = layout.create_cell(KEEP_CELL)
for name in kept:
    keep.shapes(layout.layer(METALS[name], NOFILL)).insert(top.bbox())
top.insert(db.CellInstArray(keep.cell_index(), db.Trans()))
print(f"fill redone on {' '.join(refill) or 'no metal'}, taken over on {' '.join(kept) or 'no metal'}")
write(layout, args.output)
