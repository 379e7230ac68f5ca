import argparse
import itertools
import multiprocessing
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=1)
args = parser.parse_args()

# KIT RULES (um)
FILL_WIDTH = 1.0                # MnFil.a1
FILL_SPACE = 0.42               # MnFil.b
FILL_SPACE_METAL = 0.42         # MnFil.c
FILL_SPACE_TRANS = 1.0          # MnFil.d
WINDOW, WINDOW_STEP = 800.0, 400.0
WINDOW_MIN, WINDOW_MAX = 0.25, 0.75   # MnFil.h, MnFil.k
GLOBAL_MIN, GLOBAL_MAX = 0.35, 0.60   # Mn.j, Mn.k
# Keep-outs get 5 nm more than the rules. One grown from a diagonal edge is rounded to the grid and would
# otherwise come out a nanometre short.
MARGIN = 0.005
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24

# FILL PATTERN
# Squares on a 4 um grid, sized by layer: 2.8 um gives 49% in open space, 2.4 um gives 36%. Metal1, Metal4 and
# Metal5 need less and take the smaller size, which keeps the die well under the 60% limit. Where wires leave
# only narrow gaps, a square is clipped to the gap rather than dropped, and a second grid offset by half a
# pitch takes what the first one cut.
SQUARE = {"Metal1": 2.4, "Metal2": 2.8, "Metal3": 2.6, "Metal4": 2.4, "Metal5": 2.4}
PITCH = 4.0
TILE = 50 * PITCH

layout = db.Layout()
layout.read(args.input)
if [cell.name for cell in layout.top_cells()] != [args.top]:
    sys.exit(f"top cells {[cell.name for cell in layout.top_cells()]}, expected {args.top} alone")
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def shapes(index, box):
    return db.Region(top.begin_shapes_rec_touching(index, box))


def pieces_in(free, squares):
    """The parts of the squares in free that are legal fill on their own.

    Opening by the minimum width removes slivers, but it can leave two parts of one square closer than the fill
    space or joined only at a corner. It also squares off a short diagonal, so the result is clipped to what was
    free again, and parts that keep a diagonal edge are dropped with the others."""
    half = to_dbu(FILL_WIDTH / 2)
    candidates = free & squares
    pieces = (candidates.sized(-half).sized(half) & candidates).rectilinear()
    faults = pieces.width_check(to_dbu(FILL_WIDTH)).polygons(1) + pieces.space_check(to_dbu(FILL_SPACE)).polygons(1)
    return pieces.not_interacting(faults)


# The fill stays inside the seal ring.
seal = db.Region(top.begin_shapes_rec(layer(39, 0)))
seal.merge()
if seal.count() != 1 or seal[0].holes() != 1:
    sys.exit(f"expected one seal ring with one hole on EdgeSeal 39/0, found {seal.count()} polygons")
inside = seal.holes()
die = top.bbox()

trans = layer(26, 0)
no_fill = layer(160, 0)
pitch = to_dbu(PITCH)
tile_size = to_dbu(TILE)
tiles = [db.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top))
         for y in range(die.bottom, die.top, tile_size) for x in range(die.left, die.right, tile_size)]


def grid(area, square, offset):
    """Squares whose lower left corner lies in area, on the fill grid shifted by offset."""
    squares = db.Region()
    first_x = -(-(area.left - offset) // pitch) * pitch + offset
    first_y = -(-(area.bottom - offset) // pitch) * pitch + offset
    for x in range(first_x, area.right, pitch):
        for y in range(first_y, area.top, pitch):
            squares.insert(db.Box(x, y, x + square, y + square))
    return squares


def fill_tile(tile):
    """The fill pieces of one tile, as text, for every metal."""
    margin = 2 * pitch
    reach = tile.enlarged(margin, margin)
    fetch = reach.enlarged(to_dbu(2.0), to_dbu(2.0))
    keep_out = db.Region()
    for index in (trans, no_fill):
        keep_out += shapes(index, fetch).sized(to_dbu(FILL_SPACE_TRANS + MARGIN))
    pieces = {}
    for name, number in METALS.items():
        blocked = db.Region()
        for datatype in (DRAWING, PIN, FILLER, NOFILL, SLIT):
            blocked += shapes(layer(number, datatype), fetch)
        square = to_dbu(SQUARE[name])
        free = (inside & db.Region(reach)) - blocked.sized(to_dbu(FILL_SPACE_METAL + MARGIN)) - keep_out

        # First grid, also over the neighbours' edge squares so that the second grid keeps clear of them
        near = pieces_in(free, grid(tile.enlarged(pitch, pitch), square, 0))
        first = near & grid(tile, square, 0)

        # Second grid in what is left
        rest = free - near.sized(to_dbu(FILL_SPACE + MARGIN))
        second = pieces_in(rest, grid(tile, square, pitch // 2))

        pieces[name] = [polygon.to_s() for polygon in (first + second).each()]
    return pieces


def window_origins(low, high):
    origins = list(range(low, high - to_dbu(WINDOW) + 1, to_dbu(WINDOW_STEP)))
    if origins[-1] + to_dbu(WINDOW) < high:
        origins.append(high - to_dbu(WINDOW))
    return origins


windows = [db.Box(x, y, x + to_dbu(WINDOW), y + to_dbu(WINDOW))
           for x, y in itertools.product(window_origins(die.left, die.right), window_origins(die.bottom, die.top))]


def measure_tile(tile):
    """Metal and fill area of one tile in dbu squared, in all and in each window, for every metal."""
    areas = {}
    for name, number in METALS.items():
        metal = (shapes(layer(number, DRAWING), tile) + shapes(layer(number, FILLER), tile)) & db.Region(tile)
        metal -= shapes(layer(number, SLIT), tile)
        in_windows = [(metal & db.Region(window & tile)).area() if window.overlaps(tile) else 0 for window in windows]
        areas[name] = (metal.area(), in_windows)
    return areas


# FILL
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    results = pool.map(fill_tile, tiles, chunksize=1)
for name, number in METALS.items():
    target = top.shapes(layer(number, FILLER))
    count = 0
    for result in results:
        for text in result[name]:
            target.insert(db.Polygon.from_s(text))
            count += 1
    print(f"{name}: {count} fill shapes")

# DENSITY
# Windows and limits follow the kit's density deck, so that a short window stops the flow here.
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    measured = pool.map(measure_tile, tiles, chunksize=1)
failed = []
for name in METALS:
    window_density = [sum(areas[name][1][at] for areas in measured) / window.area() for at, window in enumerate(windows)]
    global_density = sum(areas[name][0] for areas in measured) / die.area()
    low = min(range(len(windows)), key=window_density.__getitem__)
    high = max(range(len(windows)), key=window_density.__getitem__)
    print(f"{name}: {100 * global_density:.2f}% of the die, windows from {100 * window_density[low]:.2f}%"
          f" at {windows[low].to_dtype(dbu).p1} to {100 * window_density[high]:.2f}% at {windows[high].to_dtype(dbu).p1}")
    if not GLOBAL_MIN <= global_density <= GLOBAL_MAX:
        failed.append(f"{name} {100 * global_density:.2f}% of the die")
    for at, window in enumerate(windows):
        if not WINDOW_MIN <= window_density[at] <= WINDOW_MAX:
            failed.append(f"{name} {100 * window_density[at]:.2f}% in the window at {window.to_dtype(dbu).p1}")
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
if failed:
    sys.exit("density outside the kit's limits: " + ", ".join(failed))
