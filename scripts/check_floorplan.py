#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import math
import os
import re
import sys

PORT_SIDES = {
    "west": ["ds3_rclk0", "ds3_rclk1", "ds3_rclk2", "ds3_rdata0", "ds3_rdata1", "ds3_rdata2",
             "ds3_los0", "ds3_los1", "ds3_los2"],
    "north": ["clk", "rst_n", "test_mode", "scan_en", "cnt_strobe", "irq_n",
              "spi_sck", "spi_csn", "spi_mosi", "spi_miso"],
    "east": ["add_aclk", "add_mark", "add_par", "add_pl", "add_v1"] + [f"add_data[{i}]" for i in range(8)],
}
BUS_PADS = [f"add_data{i}" for i in range(8)] + ["add_par", "add_pl", "add_v1", "add_mark"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
MAX_SIGNAL_LAYER = "Metal5"
# The bond pads keep the kit's recommended space to the seal ring, which no deck of the sign-off checks.
PAD_SEAL_RULE = "Pad_dR"
IO_SITE = "sg13g2_ioSite"
# The phase memory's read data feeds the bypass mux of its read-modify-write, not a capture register.
PINS_WITH_LOGIC = {("RM_IHPSG13_2P_256x32_c2_bm_bist", "B_DOUT")}


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)
        return condition


# Only settings at the top level count, so that a value set inside a block of the settings file is passed over.
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+([^\s;#]+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def lef_sizes(paths):
    sizes, pins, name = {}, {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def lef_pins(paths):
    """First shape of every pin, as its centre in the macro's own frame."""
    pins, name, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin and (name, pin) not in pins:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[(name, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def kit_rule(path, name):
    try:
        return float(json.load(open(path))["drc_rules"][name])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"check_floorplan: no rule {name} in {path}: {error}")


def cell_area_of(design, sizes):
    total = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler")) \
                and master != "sg13g2_Corner":
            width, height = sizes[master]
            total += width * height
    return total


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wires": []}
    section = None
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    design["rows"] = [(int(x), int(y), int(count), int(step))
                      for x, y, count, step in re.findall(
                          r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    statements, section, current = [], None, None
    for line in text.split("\n"):
        words = line.split()
        if not words:
            continue
        if current is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
            section = words[0]
            continue
        if current is None and words[0] == "END":
            section = None
            continue
        if section and current is None and words[0] == "-":
            current = []
        if current is not None:
            current.append(line)
            if line.rstrip().endswith(";"):
                statements.append((section, " ".join(current)))
                current = None
    for section, statement in statements:
        words = statement.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            design["components"][words[1]] = {
                "master": words[2],
                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
            design["pins"][words[1]] = {
                "layer": layer.group(1) if layer else None,
                "place": (int(place.group(2)), int(place.group(3))) if place else None,
            }
        elif section == "NETS":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)
            design["wires"] += [(words[1], layer) for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement)]
    return design


def unescape(name):
    return name.replace("\\", "")


def held_design(path):
    """The design description without its RTL file list, which alone may change."""
    description = json.load(open(path))
    if "bench" not in description or "files" not in description:
        sys.exit(f"check_floorplan: {path} has no bench or RTL file list")
    description.pop("files")
    description.pop("generated", None)
    return description


def split_run(run, label, failures):
    """The test names of a bench run and its other plusargs, sorted."""
    words = run.split()
    tests = [word for word in words if word.startswith("+test=")]
    flags = sorted(word for word in words if not word.startswith("+test="))
    failures.check(len(tests) <= 1, f"{label} '{run}' has more than one +test=")
    failures.check(all(word.startswith("+") and len(word) > 1 for word in words),
                   f"{label} '{run}' has a word that is not a plusarg")
    names = tests[0][len("+test="):].split(",") if tests else []
    failures.check(all(re.fullmatch(r"\w+", name) for name in names), f"{label} '{run}' has an unparsed test list")
    return names, flags


def check_bench(design_path, reference_path, failures, lines):
    """Every held run must stay in its place with its flags and seeds. Test names may be added after the held ones,
    because the bench runs a list in order, so an earlier insertion would change the state each held test starts
    from."""
    for path in (design_path, reference_path):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} is missing")
    design, reference = held_design(design_path), held_design(reference_path)
    runs = design["bench"].get("plusargs", [])
    held = reference["bench"].get("plusargs", [])
    failures.check(len(runs) == len(held), f"bench has {len(runs)} runs, the held description {len(held)}")
    added = []
    for number, run in enumerate(held, 1):
        if number > len(runs):
            failures.check(False, f"bench run {number} '{run}' of the held description is missing")
            continue
        held_names, held_flags = split_run(run, f"held bench run {number}", failures)
        names, flags = split_run(runs[number - 1], f"bench run {number}", failures)
        failures.check(names[:len(held_names)] == held_names,
                       f"bench run {number} '{runs[number - 1]}' does not start its tests with those of '{run}'")
        failures.check(flags == held_flags,
                       f"bench run {number} '{runs[number - 1]}' differs from '{run}' in its flags or seeds")
        added += [f"{number} +{name}" for name in names[len(held_names):]]
    for number, run in enumerate(runs[len(held):], len(held) + 1):
        failures.check(False, f"bench run {number} '{run}' is not in the held description")
    lines.append(f"bench runs {len(runs)}, held to {reference_path}; added tests: {', '.join(added) or 'none'}")
    bench, held_bench = dict(design["bench"]), dict(reference["bench"])
    bench.pop("plusargs", None)
    held_bench.pop("plusargs", None)
    for key in sorted(set(bench) | set(held_bench)):
        failures.check(bench.get(key) == held_bench.get(key), f"bench differs from the held one in '{key}'")
    for key in sorted((set(design) | set(reference)) - {"bench"}):
        failures.check(design.get(key) == reference.get(key), f"design description differs from the held one in '{key}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--start-def", help="DEF of the scan-inserted netlist, before repair")
    parser.add_argument("--chains")
    parser.add_argument("--settings")
    parser.add_argument("--design", help="design description whose bench is held")
    parser.add_argument("--bench-runs", help="held design description, without its RTL file list")
    parser.add_argument("--write-held", help="write the held description of --design to this file and stop")
    parser.add_argument("--source", help="where --design came from, for the held description's generated key")
    parser.add_argument("--report")
    args = parser.parse_args()

    if args.write_held:
        if not args.design:
            sys.exit("check_floorplan: --write-held needs --design")
        held = {"generated": f"by scripts/check_floorplan.py --write-held from {args.source or args.design}"}
        held.update(held_design(args.design))
        held["files"] = []
        open(args.write_held, "w").write(json.dumps(held, indent=2) + "\n")
        return 0
    if bool(args.design) != bool(args.bench_runs):
        sys.exit("check_floorplan: --design and --bench-runs go together")
    layout = (args.def_file, args.start_def, args.chains, args.settings)
    if not any(layout):
        if not args.design:
            sys.exit("check_floorplan: nothing to check")
        failures, lines = Failures(), []
        check_bench(args.design, args.bench_runs, failures, lines)
        return finish(failures, lines, args.report)
    for path in layout:
        if not path or not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} is missing")

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    rules_path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                              "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef", f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
            f"{flow}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
    lefs += [os.path.join(f"{kit}/sg13g2_sram/lef", name)
             for name in os.listdir(f"{kit}/sg13g2_sram/lef") if name.endswith(".lef")]
    sizes = lef_sizes(lefs)
    pin_centres = lef_pins(lefs)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures = Failures()
    lines = []
    if args.design:
        check_bench(args.design, args.bench_runs, failures, lines)

    def um(value):
        return value / dbu

    def box_of(name):
        component = design["components"][name]
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (um(x), um(y), um(x) + width, um(y) + height)

    # SETTINGS
    needed = ["macro_halo", "pin_edge_halo", "core_edge_clearance", "start_utilisation",
              "start_utilisation_tolerance", "max_utilisation", "max_channel_density", "port_register_reach",
              "capture_register_reach", "scan_chains", "scan_chain_tolerance", "signal_layers", "site_width",
              "row_height", "seal_ring_inner", "bond_pad_master", "ring_core_offset", "ring_width", "ring_spacing",
              "ring_pad_clearance", "core_sites", "core_rows", "store_channel", "store_pair_gap"]
    for key in needed:
        if failures.check(key in settings, f"settings: {key} is not set"):
            failures.check(not settings[key].startswith(("[", "$")), f"settings: {key} is not a plain value")
    if failures:
        return finish(failures, lines, args.report)
    halo = float(settings["macro_halo"])
    pin_halo = float(settings["pin_edge_halo"])
    clearance = float(settings["core_edge_clearance"])

    low, high = settings["signal_layers"].split("-")
    failures.check(low in LAYERS and high in LAYERS, f"settings: unknown signal layers {settings['signal_layers']}")
    if high in LAYERS:
        failures.check(LAYERS.index(high) <= LAYERS.index(MAX_SIGNAL_LAYER),
                       f"settings: signals reach {high}, above {MAX_SIGNAL_LAYER}")

    # DIE AND CORE
    rows = design["rows"]
    failures.check(rows, "def: no rows")
    if not rows:
        return finish(failures, lines, args.report)
    row_height = float(settings["row_height"])
    core = (um(min(r[0] for r in rows)), um(min(r[1] for r in rows)),
            um(max(r[0] + r[2] * r[3] for r in rows)), um(max(r[1] for r in rows)) + row_height)
    die = [um(value) for value in design["die"]]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    lines.append(f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    sites, core_rows = core_width / float(settings["site_width"]), core_height / row_height
    failures.check(abs(sites - int(settings["core_sites"])) < 1e-3 and abs(core_rows - int(settings["core_rows"])) < 1e-3,
                   f"core is {sites:.2f} sites by {core_rows:.2f} rows, not the {settings['core_sites']} by "
                   f"{settings['core_rows']} of the settings")

    # DIE MARGIN
    # Each side holds the seal ring band, the bond pads, the pad cells and the core ring gap, rounded up to the
    # site grid in x and the row grid in y.
    pad_space = kit_rule(rules_path, PAD_SEAL_RULE)
    seal_band = float(settings["seal_ring_inner"]) + pad_space
    ring_gap = sum(float(settings[key]) for key in ("ring_core_offset", "ring_width", "ring_width", "ring_spacing",
                                                     "ring_pad_clearance"))
    pad_cells = sorted(name for name, component in design["components"].items()
                       if component["master"].startswith("sg13g2_IOPad") and component["place"])
    bond_pads = sorted(name for name, component in design["components"].items()
                       if component["master"] == settings["bond_pad_master"] and component["place"])
    depths = sorted({sizes[design["components"][name]["master"]][1] for name in pad_cells})
    bond_size = sizes.get(settings["bond_pad_master"])
    io_site = sizes.get(IO_SITE)
    failures.check(bond_size, f"settings: bond pad {settings['bond_pad_master']} is in no LEF")
    failures.check(io_site, f"no LEF gives the pad site {IO_SITE}")
    failures.check(pad_cells, "def: no pad cells placed")
    failures.check(len(depths) <= 1, f"pad cells of depths {depths} um")
    failures.check(len(bond_pads) == len(pad_cells), f"{len(bond_pads)} bond pads for {len(pad_cells)} pad cells")
    if bond_size and depths:
        margin = seal_band + bond_size[1] + depths[-1] + ring_gap
        lines.append(f"die margin {margin:.2f} um: seal ring band {seal_band:.2f} ({settings['seal_ring_inner']} + "
                     f"{PAD_SEAL_RULE} {pad_space:g}), bond pad {bond_size[1]:.2f}, pad cell {depths[-1]:.2f}, "
                     f"core ring gap {ring_gap:.2f}")
        for side, have, grid in (("west", core[0] - die[0], float(settings["site_width"])),
                                 ("east", die[2] - core[2], float(settings["site_width"])),
                                 ("south", core[1] - die[1], row_height),
                                 ("north", die[3] - core[3], row_height)):
            want = math.ceil(margin / grid) * grid
            failures.check(abs(have - want) < 0.0025, f"die margin {side} is {have:.2f} um, not {want:.2f} um")

    def inside_die(box):
        return min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])

    def off_core(box):
        return max(core[0] - box[2], box[0] - core[2], core[1] - box[3], box[1] - core[3])

    if bond_pads:
        nearest = min(bond_pads, key=lambda name: inside_die(box_of(name)))
        depth = inside_die(box_of(nearest))
        lines.append(f"bond pads {len(bond_pads)}, nearest {depth:.2f} um inside the die edge")
        failures.check(depth >= seal_band - 1e-6,
                       f"bond pad {unescape(nearest)} lies {depth:.2f} um inside the die edge, in the "
                       f"{seal_band:.2f} um seal ring band")
    # Pads stand on the IO site grid counted from the west and south rows, so an east or north pad may stand up to
    # one site further in.
    if pad_cells and io_site:
        nearest = min(pad_cells, key=lambda name: off_core(box_of(name)))
        gap = off_core(box_of(nearest))
        lines.append(f"pad cells {len(pad_cells)}, nearest {gap:.2f} um from the core")
        failures.check(gap >= ring_gap - io_site[0] - 1e-6,
                       f"pad cell {unescape(nearest)} lies {gap:.2f} um from the core, inside the "
                       f"{ring_gap:.2f} um core ring gap")

    # MACROS
    macros = {name: box_of(name) for name, component in design["components"].items()
              if component["master"].startswith("RM_IHPSG13")}
    failures.check(len(macros) == 8, f"{len(macros)} SRAMs placed, 8 expected")
    for name, box in sorted(macros.items()):
        orient = design["components"][name]["place"][2]
        lines.append(f"macro {unescape(name)} {orient} at {box[0]:.2f} {box[1]:.2f}")
        failures.check(orient in ("N", "FS"), f"{unescape(name)} is placed {orient}, only R0 (N) and MX (FS)")
        edge = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        failures.check(edge >= clearance - 1e-6, f"{unescape(name)} lies {edge:.2f} um from the core edge")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first], macros[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            failures.check(gap >= halo - 1e-6, f"{unescape(first)} and {unescape(second)} are {gap:.2f} um apart")

    # KEEP-OUTS
    # Pins face down for R0 (N) and up for MX (FS); that edge keeps 10 um, the others 20 um.
    cell_area = 0.0
    cells = []
    for name, component in design["components"].items():
        master = component["master"]
        if not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad") \
                or master.startswith("sg13g2_Filler") or master == "sg13g2_Corner":
            continue
        if component["place"] is None:
            failures.append(f"{unescape(name)} is not placed")
            continue
        box = box_of(name)
        cells.append((name, box))
        cell_area += (box[2] - box[0]) * (box[3] - box[1])
    for name, box in macros.items():
        orient = design["components"][name]["place"][2]
        keep = (box[0] - halo, box[1] - (pin_halo if orient == "N" else halo),
                box[2] + halo, box[3] + (pin_halo if orient == "FS" else halo))
        inside = [cell for cell, cell_box in cells
                  if cell_box[0] < keep[2] - 1e-6 and cell_box[2] > keep[0] + 1e-6
                  and cell_box[1] < keep[3] - 1e-6 and cell_box[3] > keep[1] + 1e-6]
        failures.check(not inside, f"{len(inside)} cells inside the keep-out of {unescape(name)}, "
                                   f"such as {unescape(inside[0]) if inside else ''}")

    # UTILISATION
    # The outline is derived from the scan-inserted netlist, so its utilisation must still be the planned
    # start. Placement then adds repair cells up to a ceiling.
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
    core_area = core_width * core_height
    start_cells = cell_area_of(read_def(args.start_def), sizes)
    start = (start_cells + macro_area) / core_area
    target = float(settings["start_utilisation"])
    tolerance = float(settings["start_utilisation_tolerance"])
    lines.append(f"start utilisation {100 * start:.2f}% (scan netlist {start_cells:.0f} um2, SRAMs {macro_area:.0f} um2)")
    failures.check(target - 1e-9 <= start <= target + tolerance + 1e-9,
                   f"start utilisation {100 * start:.2f}% is not within {100 * target:.1f} to "
                   f"{100 * (target + tolerance):.1f}%: derive the outline again")
    utilisation = (cell_area + macro_area) / core_area
    lines.append(f"utilisation {100 * utilisation:.1f}% after placement (cells {cell_area:.0f} um2)")
    failures.check(utilisation <= float(settings["max_utilisation"]),
                   f"utilisation {100 * utilisation:.1f}% is over {100 * float(settings['max_utilisation']):.0f}%")

    # STORE CHANNELS
    stores = sorted((box for name, box in macros.items()
                     if design["components"][name]["master"] == "RM_IHPSG13_2P_256x16_c2_bm_bist"),
                    key=lambda box: box[1])
    # A gap wider than the midpoint between the pair gap and the channel is taken for a channel.
    channel = float(settings["store_channel"])
    midpoint = (channel + float(settings["store_pair_gap"])) / 2
    channels = 0
    for lower, upper in zip(stores, stores[1:]):
        gap = upper[1] - lower[3]
        if gap < midpoint:
            continue
        channels += 1
        area = (lower[0], lower[3] + pin_halo, lower[2], upper[1] - pin_halo)
        used = sum(max(0.0, min(b[2], area[2]) - max(b[0], area[0])) * max(0.0, min(b[3], area[3]) - max(b[1], area[1]))
                   for _, b in cells)
        density = used / ((area[2] - area[0]) * (area[3] - area[1]))
        lines.append(f"channel at y {lower[3]:.2f} to {upper[1]:.2f}: {gap:.2f} um, density {100 * density:.1f}%")
        failures.check(gap >= channel - 1e-6, f"store channel at y {lower[3]:.2f} is {gap:.2f} um, under {channel:g} um")
        failures.check(density <= float(settings["max_channel_density"]),
                       f"store channel at y {lower[3]:.2f} is {100 * density:.1f}% full")
    failures.check(len(stores) and channels == len(stores) // 2,
                   f"{channels} store channels found, one for each of the {len(stores) // 2} store pairs expected")

    # CAPTURE REGISTERS
    # A register on an SRAM output pin must sit in front of that pin, with no logic in between.
    pins_of = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            pins_of.setdefault((instance, pin), net)
    capture_reach = float(settings["capture_register_reach"])
    for name, box in sorted(macros.items()):
        master = design["components"][name]["master"]
        orient = design["components"][name]["place"][2]
        farthest, count = 0.0, 0
        for (instance, pin), net in pins_of.items():
            if instance != name or "DOUT" not in pin:
                continue
            pin_x, pin_y = pin_centres[(master, unescape(pin))]
            at = (box[0] + pin_x, box[1] + pin_y if orient == "N" else box[3] - pin_y)
            loads = [(i, p) for i, p in design["nets"][net] if i != name]
            registers = [i for i, p in loads if p == "D" and design["components"][i]["master"].startswith("sg13g2_sdf")]
            if (master, unescape(pin).split("[")[0]) not in PINS_WITH_LOGIC:
                failures.check(registers, f"{unescape(name)}/{unescape(pin)} reaches no register directly")
            for register in registers:
                cell = box_of(register)
                distance = abs((cell[0] + cell[2]) / 2 - at[0]) + abs((cell[1] + cell[3]) / 2 - at[1])
                farthest = max(farthest, distance)
                count += 1
                failures.check(distance <= capture_reach,
                               f"{unescape(register)} lies {distance:.1f} um from {unescape(name)}/{unescape(pin)}")
        lines.append(f"capture registers of {unescape(name)}: {count}, farthest {farthest:.1f} um from its pin")

    # PORT SIDES
    for side, ports in PORT_SIDES.items():
        for port in ports:
            pin = design["pins"].get(port)
            if not failures.check(pin and pin["place"], f"port {port} is missing or not placed"):
                continue
            x, y = um(pin["place"][0]), um(pin["place"][1])
            outside = {"west": core[0] - x, "east": x - core[2], "south": core[1] - y, "north": y - core[3]}
            found = max(outside, key=outside.get)
            failures.check(found == side, f"port {port} is on the {found} side, not the {side}")
            failures.check(LAYERS.index(pin["layer"]) <= LAYERS.index(MAX_SIGNAL_LAYER),
                           f"port {port} is drawn on {pin['layer']}")

    # SIGNAL LAYERS
    supplies = {"VDD", "VSS", "IOVDD", "IOVSS"}
    high_wires = {net for net, layer in design["wires"]
                  if net not in supplies and layer in LAYERS and LAYERS.index(layer) > LAYERS.index(MAX_SIGNAL_LAYER)}
    failures.check(not high_wires, f"{len(high_wires)} signal nets are routed above {MAX_SIGNAL_LAYER}")

    # BUS REGISTERS
    def others(net, instance):
        return [(i, p) for i, p in design["nets"].get(net, []) if i != instance]

    reach = float(settings["port_register_reach"])
    for pad in BUS_PADS:
        pad_name = next((n for n in design["components"] if unescape(n) == f"u_pad_{pad}.u_io"), None)
        if not failures.check(pad_name, f"pad u_pad_{pad} not found"):
            continue
        pad_box = box_of(pad_name)
        register = None
        if pad == "add_mark":
            net = pins_of.get((pad_name, "p2c"))
            register = next((i for i, p in others(net, pad_name)
                             if p == "D" and "sdf" in design["components"][i]["master"]), None)
        else:
            net = pins_of.get((pad_name, "c2p"))
            for _ in range(4):
                driver = next(((i, p) for i, p in others(net, pad_name) if p in ("X", "Y", "Q")), None)
                if driver is None:
                    break
                instance, pin = driver
                if pin == "Q":
                    register = instance
                    break
                master = design["components"][instance]["master"]
                net = pins_of.get((instance, "A0" if "mux2" in master else "A"))
                pad_name = instance
        if not failures.check(register, f"no register found behind {pad}"):
            continue
        box = box_of(register)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = ((max(pad_box[0] - x, 0, x - pad_box[2])) ** 2 + (max(pad_box[1] - y, 0, y - pad_box[3])) ** 2) ** 0.5
        lines.append(f"{pad}: {unescape(register)} {distance:.1f} um from its pad")
        failures.check(distance <= reach, f"{unescape(register)} lies {distance:.1f} um from pad {pad}")

    # SCAN CHAINS
    chains, current = [], None
    for line in open(args.chains):
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            current = []
            chains.append(current)
        elif line.strip() and current is not None:
            current.append(line.strip())
    flops = {unescape(n) for n, c in design["components"].items() if c["master"].startswith("sg13g2_sdf")}
    plain = [n for n, c in design["components"].items() if re.match(r"sg13g2_(df|dl[hl])", c["master"])]
    failures.check(not plain, f"{len(plain)} registers are not scan flops")
    failures.check(len(chains) == int(settings["scan_chains"]),
                   f"{len(chains)} scan chains, {settings['scan_chains']} expected")
    if chains:
        lengths = [len(chain) for chain in chains]
        lines.append(f"scan chains {lengths}")
        failures.check(max(lengths) <= (1 + float(settings["scan_chain_tolerance"])) * min(lengths),
                       f"scan chain lengths {min(lengths)} to {max(lengths)} differ by over "
                       f"{100 * float(settings['scan_chain_tolerance']):.0f}%")
        stitched = [unescape(name) for chain in chains for name in chain]
        failures.check(len(stitched) == len(set(stitched)), "a flop is on two chains")
        failures.check(set(stitched) == flops,
                       f"{len(flops - set(stitched))} scan flops are on no chain, "
                       f"{len(set(stitched) - flops)} chain entries are no scan flop")
        for index, chain in enumerate(chains):
            if chain:
                failures.check(not re.search(r"\.meta($|[$\[])", unescape(chain[-1])),
                               f"chain {index} ends on the synchroniser stage {unescape(chain[-1])}")

    return finish(failures, lines, args.report)


def finish(failures, lines, report):
    text = "\n".join(lines + [f"FAIL {message}" for message in failures]
                     + ["check_floorplan: " + ("FAIL" if failures else "PASS")]) + "\n"
    sys.stdout.write(text)
    if report:
        os.makedirs(os.path.dirname(report) or ".", exist_ok=True)
        open(report, "w").write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
