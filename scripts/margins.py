#!/usr/bin/env python3
"""Margins from the die edge to the core in a finished GDS, against the rules and kit cells that set them."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

SIDES = ["west", "south", "east", "north"]

# IHP SG13G2 layers (layer, datatype)
EDGE_SEAL = (39, 0)
PASSIV = (9, 0)
TOP_METAL = {"TopMetal1": (126, 0), "TopMetal2": (134, 0)}

# Rules from the kit's DRC deck (sg13g2_maximal.drc), in um
PAD_TO_SEAL = 7.5                # Pad.d
PAD_TO_SEAL_RECOMMENDED = 25.0   # Pad.dR, for wedge-wedge wire bonding
PAD_WIDTH_RECOMMENDED = 30.0     # Pad.aR
TOP_METAL_SPACE = {"TopMetal1": 1.64, "TopMetal2": 2.0}   # TM1.b, TM2.b

PAD_CELL = re.compile(r"^sg13g2_(IOPad\w+|Filler\d+|Corner)$")


def fail(message):
    print(f"margins: FAIL: {message}")
    sys.exit(1)


def read_settings(path):
    if not path.is_file():
        fail(f"missing settings {path}")
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([0-9.]+)\s*(;|$)", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    needed = ["die_margin", "pad_ring_offset", "ring_width", "ring_spacing", "ring_core_offset"]
    missing = [key for key in needed if key not in settings]
    if missing:
        fail(f"{path} sets no {', '.join(missing)}")
    return settings


def read_core(path):
    """Design name, die and core boxes (um) from the DEF's header and rows."""
    if not path.is_file():
        fail(f"missing DEF {path}")
    design, die, rows, dbu = None, None, [], None
    with open(path) as file:
        for line in file:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                break
    if design is None or dbu is None or die is None or len(die) != 4 or not rows:
        fail(f"{path} gives no design, units, die area or rows")
    height = None
    site_rows = sorted({y for _, y, _, _ in rows})
    if len(site_rows) > 1:
        height = site_rows[1] - site_rows[0]
    if not height:
        fail(f"{path}: cannot tell the row height")
    core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + height)
    return design, [value / dbu for value in die], [value / dbu for value in core]


def inset(box, die):
    """Distance of each side of a box from the matching die edge, in um."""
    return {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}


def span(box, die, side):
    """Distances of a box's outer and inner edge from the die edge of its side."""
    if side == "west":
        return box[0] - die[0], box[2] - die[0]
    if side == "east":
        return die[2] - box[2], die[2] - box[0]
    if side == "south":
        return box[1] - die[1], box[3] - die[1]
    return die[3] - box[3], die[3] - box[1]


def side_of(box, die):
    distances = inset(box, die)
    return min(distances, key=distances.get)


def um_box(box, dbu):
    return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF of the same layout")
    parser.add_argument("--settings", type=Path, required=True, help="flow/config.tcl")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design, die, core = read_core(args.def_file)
    if not args.gds.is_file():
        fail(f"missing GDS {args.gds}")
    layout = db.Layout()
    layout.read(str(args.gds))
    dbu = layout.dbu
    top = layout.cell(design)
    if top is None:
        fail(f"{args.gds} has no cell {design}")
    lines = [f"GDS {args.gds}, top cell {top.name}",
             f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x "
             f"{core[3] - core[1]:.2f} um"]
    gds_die = um_box(top.bbox(), dbu)
    if any(abs(a - b) > 0.001 for a, b in zip(gds_die, die)):
        fail(f"the GDS spans {gds_die}, the DEF die is {die}")

    def layer(pair):
        index = layout.find_layer(*pair)
        if index is None:
            fail(f"the GDS has no layer {pair[0]}/{pair[1]}")
        return index

    # SEAL RING
    # The merged EdgeSeal ring has one hole, whose straight sides are the ring's inner edge.
    seal = db.Region(top.begin_shapes_rec(layer(EDGE_SEAL)))
    seal.merge()
    if seal.count() != 1 or next(iter(seal.each())).holes() != 1:
        fail(f"expected one EdgeSeal ring with one hole, found {seal.count()} polygons")
    ring = next(iter(seal.each()))
    hole = db.Polygon([point for point in ring.each_point_hole(0)]).bbox()
    seal_outer = inset(um_box(ring.bbox(), dbu), die)
    seal_inner = inset(um_box(hole, dbu), die)

    # BOND PADS AND PAD CELLS
    bond, opening_edges, pads = ({side: [] for side in SIDES} for _ in range(3))
    opening_inset = None
    for instance in top.each_inst():
        name = instance.cell.name
        box = um_box(instance.bbox(), dbu)
        if name.startswith("bondpad_"):
            side = side_of(box, die)
            bond[side].append(span(box, die, side))
            opening = db.Region(instance.cell.begin_shapes_rec(layer(PASSIV)))
            if opening.is_empty():
                fail(f"bond pad {name} has no Passiv opening")
            opening_inset = (opening.bbox().left - instance.cell.bbox().left) * dbu
            opening_edges[side].append(span(um_box(opening.bbox().transformed(instance.trans), dbu), die, side))
        elif PAD_CELL.match(name) and not name.endswith("Corner"):
            side = side_of(box, die)
            pads[side].append(span(box, die, side))
    for side in SIDES:
        if not bond[side] or not pads[side]:
            fail(f"no bond pads or pad cells on the {side} side")

    # CORE RING
    # Ring segments are the top-level TopMetal shapes of the ring width that run along most of a side.
    ring_width = settings["ring_width"]
    ring_edges, ring_layers = {side: [] for side in SIDES}, {side: set() for side in SIDES}
    for label, pair in TOP_METAL.items():
        for shape in top.shapes(layer(pair)).each():
            box = um_box(shape.bbox(), dbu)
            width, height = box[2] - box[0], box[3] - box[1]
            if abs(min(width, height) - ring_width) > 0.001 or max(width, height) < 0.5 * (core[2] - core[0]):
                continue
            distances = inset(box, die)
            side = min(["west", "east"] if height > width else ["south", "north"], key=lambda name: distances[name])
            ring_edges[side].append(span(box, die, side))
            ring_layers[side].add(label)
    for side in SIDES:
        if len(ring_edges[side]) < 2:
            fail(f"the core ring has {len(ring_edges[side])} segments on the {side} side, 2 expected")

    # PAD CELL METAL AT THE CORE SIDE
    # The ring's layer must keep its spacing from the same layer inside the pad cells.
    pad_metal_inset = {}
    for label, pair in TOP_METAL.items():
        insets = []
        for instance in top.each_inst():
            if instance.cell.name.startswith("sg13g2_IOPad"):
                metal = db.Region(instance.cell.begin_shapes_rec(layer(pair)))
                if not metal.is_empty():
                    insets.append((instance.cell.bbox().top - metal.bbox().top) * dbu)
        if not insets:
            fail(f"no pad cell carries {label}")
        pad_metal_inset[label] = min(insets)

    core_inset = inset(core, die)

    def outer(entries):
        return {side: min(entry[0] for entry in entries[side]) for side in SIDES}

    def inner(entries):
        return {side: max(entry[1] for entry in entries[side]) for side in SIDES}

    table = {
        "seal ring, outer edge": seal_outer,
        "seal ring, inner edge": seal_inner,
        "bond pad, outer edge": outer(bond),
        "bond pad opening, outer edge": outer(opening_edges),
        "bond pad, inner edge": inner(bond),
        "pad cell, outer edge": outer(pads),
        "pad cell, inner edge": inner(pads),
        "core ring, outer edge": outer(ring_edges),
        "core ring, inner edge": inner(ring_edges),
        "core edge": core_inset,
    }
    lines += ["", "POSITIONS (um from the die edge)", f"{'item':30s} " + " ".join(f"{side:>9s}" for side in SIDES)]
    for label, values in table.items():
        lines.append(f"{label:30s} " + " ".join(f"{values[side]:9.2f}" for side in SIDES))
    lines.append(f"core ring layers: " + ", ".join(f"{side} {'+'.join(sorted(ring_layers[side]))}" for side in SIDES))

    # GAPS
    gaps = [
        ("seal ring to bond pad opening", "seal ring, inner edge", "bond pad opening, outer edge"),
        ("bond pad to pad cell", "bond pad, inner edge", "pad cell, outer edge"),
        ("pad cell to core ring", "pad cell, inner edge", "core ring, outer edge"),
        ("core ring to core", "core ring, inner edge", "core edge"),
        ("pad cell to core", "pad cell, inner edge", "core edge"),
    ]
    lines += ["", "GAPS (um)", f"{'gap':30s} " + " ".join(f"{side:>9s}" for side in SIDES)]
    for label, inner, outer in gaps:
        lines.append(f"{label:30s} " + " ".join(f"{table[outer][side] - table[inner][side]:9.2f}" for side in SIDES))

    # BANDS AND THEIR SMALLEST WIDTHS
    seal_in = max(seal_inner.values())
    smallest_seal = seal_in + PAD_TO_SEAL - opening_inset
    recommended_seal = seal_in + PAD_TO_SEAL_RECOMMENDED - opening_inset
    ring_stack = settings["ring_core_offset"] + 2 * ring_width + settings["ring_spacing"]
    # The ring may meet the pad cells' edge where their metal of the ring's layer keeps its spacing inside them.
    ring_clearance = max(max(0.0, TOP_METAL_SPACE[label] - pad_metal_inset[label])
                         for side in SIDES for label in ring_layers[side])
    drawn = {
        "seal ring band": table["bond pad, outer edge"],
        "bond pad": {side: table["pad cell, outer edge"][side] - table["bond pad, outer edge"][side] for side in SIDES},
        "pad cells": {side: table["pad cell, inner edge"][side] - table["pad cell, outer edge"][side]
                      for side in SIDES},
        "core ring gap": {side: core_inset[side] - table["pad cell, inner edge"][side] for side in SIDES},
    }
    smallest = {
        "seal ring band": (smallest_seal, f"kit seal ring inner edge {seal_in:.2f} + Pad.d {PAD_TO_SEAL} - opening "
                           f"inset {opening_inset:.3f}; {recommended_seal:.2f} with Pad.dR {PAD_TO_SEAL_RECOMMENDED}"),
        "bond pad": (min(drawn["bond pad"].values()), f"bond pad cell outline; Pad.aR recommends at least "
                     f"{PAD_WIDTH_RECOMMENDED:g} um, which needs another cell"),
        "pad cells": (min(drawn["pad cells"].values()), "IO cell height in the kit LEF"),
        "core ring gap": (ring_stack + ring_clearance,
                          f"ring offset {settings['ring_core_offset']:g} + 2 x {ring_width:g} + "
                          f"{settings['ring_spacing']:g} spacing; pad cell metal inset "
                          + ", ".join(f"{label} {value:.2f}" for label, value in pad_metal_inset.items())),
    }
    lines += ["", "BANDS (um)",
              f"{'band':16s} " + " ".join(f"{side:>9s}" for side in SIDES) + f" {'smallest':>9s}  basis"]
    for label, values in drawn.items():
        lines.append(f"{label:16s} " + " ".join(f"{values[side]:9.2f}" for side in SIDES)
                     + f" {smallest[label][0]:9.2f}  {smallest[label][1]}")
    total_smallest = sum(value for value, _ in smallest.values())
    lines.append(f"{'die margin':16s} " + " ".join(f"{core_inset[side]:9.2f}" for side in SIDES)
                 + f" {total_smallest:9.2f}  die_margin {settings['die_margin']:g} rounded to the site and row grid")
    for side in SIDES:
        if abs(sum(values[side] for values in drawn.values()) - core_inset[side]) > 0.01:
            fail(f"the bands on the {side} side do not add up to the core's {core_inset[side]:.2f} um")

    # AREA OF EACH BAND
    # Each band is the frame between two offsets from the die edge, taken at the west and south widths.
    width, height = die[2] - die[0], die[3] - die[1]
    die_area = width * height
    lines += ["", "BAND AREAS (um2)"]
    start_x = start_y = 0.0
    for label, values in drawn.items():
        end_x, end_y = start_x + values["west"], start_y + values["south"]
        area = (width - 2 * start_x) * (height - 2 * start_y) - (width - 2 * end_x) * (height - 2 * end_y)
        lines.append(f"{label:16s} {area:12.0f} {100 * area / die_area:6.2f}% of the die")
        start_x, start_y = end_x, end_y
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    lines.append(f"{'core':16s} {core_area:12.0f} {100 * core_area / die_area:6.2f}% of the die")
    smallest_die = (core[2] - core[0] + 2 * total_smallest) * (core[3] - core[1] + 2 * total_smallest)
    lines.append(f"die {die_area:.0f} um2; with every band at its smallest and this core {smallest_die:.0f} um2 "
                 f"({100 * (smallest_die / die_area - 1):+.1f}%)")

    print("\n".join(lines))
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
