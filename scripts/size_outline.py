#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import IO_SITE, PAD_SEAL_RULE, cell_area_of, kit_rule, lef_sizes, read_def, read_settings  # noqa: E402

STORE = "RM_IHPSG13_2P_256x16_c2_bm_bist"
START_LINE = re.compile(r"start utilisation [0-9.]+% \(scan netlist (\d+) um2, SRAMs (\d+) um2\)")
NEEDED = ["start_utilisation", "site_width", "row_height", "core_rows", "store_channel", "store_pair_gap",
          "core_edge_clearance", "seal_ring_inner", "bond_pad_master", "ring_core_offset", "ring_width",
          "ring_spacing", "ring_pad_clearance"]


def fail(message):
    sys.exit(f"size_outline: {message}")


def up(length, grid):
    return math.ceil(length / grid - 1e-6) * grid


def areas_from_report(path):
    found = START_LINE.findall(open(path).read())
    if len(found) != 1:
        fail(f"{path} holds {len(found)} start utilisation lines of the floorplan check, 1 expected")
    cells, srams = found[0]
    return float(cells), float(srams)


def areas_from_def(path, sizes):
    try:
        design = read_def(path)
    except (AttributeError, ValueError) as error:
        fail(f"{path} does not parse as a DEF: {error}")
    masters = [component["master"] for component in design["components"].values()]
    unknown = sorted({master for master in masters if master not in sizes and not master.startswith("RM_IHPSG13")
                      and master.startswith("sg13g2_")})
    if unknown:
        fail(f"{path} places cells that no LEF gives, such as {unknown[0]}")
    srams = [master for master in masters if master.startswith("RM_IHPSG13")]
    if not srams:
        fail(f"{path} holds no SRAM")
    cells = cell_area_of(design, sizes)
    if cells <= 0:
        fail(f"{path} holds no standard cells")
    return cells, sum(sizes[master][0] * sizes[master][1] for master in srams)


def main():
    parser = argparse.ArgumentParser(description="Size the core and die by the rule of the plan's Area and outline.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--report", help="floorplan check report with its start utilisation line")
    source.add_argument("--scan-def", help="DEF of the scan stage")
    source.add_argument("--areas", nargs=2, type=float, metavar=("CELLS", "SRAMS"),
                        help="scan netlist standard-cell area and SRAM area in um2")
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--rows", type=int, help="row count, by default that of the settings")
    args = parser.parse_args()

    for path in (args.settings, args.report, args.scan_def):
        if path and not os.path.isfile(path):
            fail(f"{path} is missing")
    settings = read_settings(args.settings)
    for key in NEEDED:
        if key not in settings:
            fail(f"{args.settings} does not set {key}")
    try:
        number = {key: float(settings[key]) for key in NEEDED if key != "bond_pad_master"}
    except ValueError as error:
        fail(f"{args.settings} holds a setting that is no plain number: {error}")

    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    kit = os.path.join(pdk, "libs.ref")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef", f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
            f"{flow}/platforms/ihp-sg13g2/lef/{settings['bond_pad_master']}.lef"]
    lefs += [os.path.join(f"{kit}/sg13g2_sram/lef", name)
             for name in sorted(os.listdir(f"{kit}/sg13g2_sram/lef")) if name.endswith(".lef")]
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    sizes = lef_sizes(lefs)
    for name in (STORE, IO_SITE, settings["bond_pad_master"]):
        if name not in sizes:
            fail(f"no LEF gives the size of {name}")

    # AREAS
    if args.report:
        cells, srams = areas_from_report(args.report)
        origin = args.report
    elif args.scan_def:
        cells, srams = areas_from_def(args.scan_def, sizes)
        origin = args.scan_def
    else:
        cells, srams = args.areas
        origin = "the command line"
    if cells <= 0 or srams <= 0:
        fail(f"areas of {cells:.0f} and {srams:.0f} um2 from {origin}")
    target = number["start_utilisation"]
    needed = (cells + srams) / target
    print(f"scan netlist {cells:,.0f} um2, SRAMs {srams:,.0f} um2 (from {origin})")
    print(f"core area at {100 * target:g}% start utilisation: {needed:,.0f} um2")

    # CORE
    site, row = number["site_width"], number["row_height"]
    rows = args.rows or int(number["core_rows"])
    height = rows * row
    sites = math.ceil(needed / height / site - 1e-9)
    width = sites * site
    print(f"core {sites} sites x {rows} rows, {width:,.2f} x {height:,.2f} um ({width * height:,.0f} um2), "
          f"start utilisation {100 * (cells + srams) / (width * height):.2f}%")

    # STORE COLUMN
    # As the floorplan stacks it: three facing pairs, each pitch rounded up to whole rows, centred to a row.
    store_height = sizes[STORE][1]
    pair_span = up(store_height + number["store_channel"], row) + store_height
    column = 2 * up(pair_span + number["store_pair_gap"], row) + pair_span
    below = round((height - column) / 2 / row) * row
    above = height - below - column
    if min(below, above) < number["core_edge_clearance"]:
        fail(f"the {column:.2f} um store column does not fit {rows} rows")
    print(f"store column {column:,.2f} um, {below:.2f} um below and {above:.2f} um above it at {rows} rows")

    # DIE
    rules = os.path.join(pdk, "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    seal_band = number["seal_ring_inner"] + kit_rule(rules, PAD_SEAL_RULE)
    bond = sizes[settings["bond_pad_master"]][1]
    pad_cell = sizes[IO_SITE][1]
    ring_gap = (number["ring_core_offset"] + 2 * number["ring_width"] + number["ring_spacing"]
                + number["ring_pad_clearance"])
    margin = seal_band + bond + pad_cell + ring_gap
    margin_x, margin_y = math.ceil(margin / site) * site, math.ceil(margin / row) * row
    die_width, die_height = width + 2 * margin_x, height + 2 * margin_y
    print(f"die margin {margin:.2f} um (seal ring band {seal_band:.2f}, bond pad {bond:.2f}, pad cell "
          f"{pad_cell:.2f}, core ring gap {ring_gap:.2f}), {margin_x:.2f} um in x and {margin_y:.2f} um in y")
    print(f"die {die_width:,.2f} x {die_height:,.2f} um ({die_width * die_height:,.0f} um2)")

    print("settings for flow/config.tcl:")
    print(f"set core_sites {sites:<22d};# {width:,.2f} um")
    print(f"set core_rows {rows:<23d};# {height:,.2f} um")
    print(f"spare clusters: make spare-grid SPARE_GRID_WIDTHS={width:.2f} SPARE_GRID_ROWS={rows}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
