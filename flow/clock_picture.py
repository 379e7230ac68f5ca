import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--trunk", help="draw the trunk nets of this list alone, with the region taps")
parser.add_argument("--arrivals", help="tap arrivals to write beside the region taps (tap slow_ns fast_ns)")
args = parser.parse_args()

# PARTS OF THE TREE
# Each net of the designed part takes the colour of its driver. The nets that the tree builder made and the
# nets from the group roots and leaf buffers onwards are drawn alike, in light grey.
PARTS = [
    ("trunk", "trunk and region taps", 0xD62728),
    ("cluster", "group drive buffers", 0xFF7F0E),
    ("pad", "balance pads", 0xE8C31A),
    ("tap", "SRAM and mux taps", 0x1F77B4),
    ("gate", "clock gates, copies and ungated roots", 0x2CA02C),
    ("leaf", "leaf buffers", 0x9467BD),
    ("wire", "leaf nets", 0xC8C8C8),
    ("macro", "SRAMs", 0x505050),
]


def part_of(name):
    if name.startswith("clk_tap_") or name.startswith("ph_a_clk_delay"):
        return "pad" if "_pad" in name else "tap"
    if name.startswith(("clk_trunk", "clk_root", "clk_branch", "clk_group")):
        if "_pad" in name:
            return "pad"
        return "cluster" if "_cluster" in name or name.startswith("clk_group") else "trunk"
    if name.startswith("clk_leaf_"):
        return "leaf"
    if name.startswith("clk_free_"):
        return "gate"
    return None


# DEF
text = open(args.def_file).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

components = {}
section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
    name, master, x, y = match.groups()
    components[name] = (master, int(x), int(y))

nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
trunk = set(open(args.trunk).read().split()) if args.trunk else None
clock_nets = []
for block in re.split(r"\n\s*- ", nets)[1:]:
    if "+ USE CLOCK" not in block or (trunk is not None and block.split()[0] not in trunk):
        continue
    header = block.split("+", 1)[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", header)
    clock_nets.append((block.split()[0], pins, block))

# DRAWING
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("clock_tree")
layers = {key: layout.layer(index, 0) for index, (key, _, _) in enumerate(PARTS)}


def driver_of(pins):
    for instance, pin in pins:
        if instance != "PIN" and pin in ("X", "Y", "GCLK"):
            return instance
    return None


# Wires are drawn from the routed segments, widened so that they show at the size of the picture.
wire_width = {"trunk": 6000, "cluster": 4000, "pad": 4000, "tap": 5000, "wire": 1500}
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
for name, pins, block in clock_nets:
    driver = driver_of(pins)
    part = part_of(driver) if driver in components else None
    if part in (None, "leaf", "gate"):
        part = "wire"
    routed = block.split("+ ROUTED", 1)
    if len(routed) < 2:
        continue
    for segment in re.split(r"\bNEW\b", routed[1]):
        points = []
        for x, y in point.findall(segment.split("RECT")[0]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) >= 2:
            path = db.Path([db.Point(x, y) for x, y in points], wire_width[part])
            top.shapes(layers[part]).insert(path)

# Cells are drawn as squares at their origin, larger for the cells of the trunk.
cell_size = {"trunk": 14000, "cluster": 9000, "pad": 9000, "tap": 12000, "gate": 5000, "leaf": 5000}
for name, (master, x, y) in components.items():
    part = part_of(name)
    if part is None and "gcp" in master:
        part = "gate"
    if part is None or (trunk is not None and part not in ("trunk", "tap")):
        continue
    half = cell_size[part] // 2
    top.shapes(layers[part]).insert(db.Box(x - half, y - half, x + half, y + half))

# SRAMS
sizes = {}
for path in args.lef:
    for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
        sizes[macro] = (float(width), float(height))
for name, (master, x, y) in components.items():
    if master.startswith("RM_IHPSG13"):
        width, height = sizes[master]
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + round(width * dbu), y + round(height * dbu)))

# TAP ARRIVALS
# With the trunk alone, each region tap is labelled with its arrival at the slow corner in ps.
if args.arrivals:
    for line in open(args.arrivals):
        words = line.split()
        if len(words) >= 2 and words[0] in components and re.match(r"-?[\d.]+$", words[1]):
            _, x, y = components[words[0]]
            top.shapes(layers["trunk"]).insert(db.Text(f"{float(words[1]) * 1000:.0f}", db.Trans(x + 9000, y + 9000)))

# LEGEND
extent = db.Box()
for key in layers:
    extent += top.bbox_per_layer(layers[key])
legend_x = extent.right + 60 * dbu
label_room = 450
shown = PARTS if trunk is None else [part for part in PARTS if part[0] in ("trunk", "tap", "macro")]
for index, (key, label, _) in enumerate(shown):
    y = extent.top - (index + 1) * 90 * dbu
    top.shapes(layers[key]).insert(db.Box(legend_x, y, legend_x + 50 * dbu, y + 50 * dbu))
    top.shapes(layers[key]).insert(db.Text(label, db.Trans(legend_x + 70 * dbu, y + 10 * dbu)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "40")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "clock_tree"
view.clear_layers()
drawing_order = ["macro", "wire", "leaf", "gate", "cluster", "trunk", "tap", "pad"]
for key in drawing_order:
    colour = {part: colour for part, _, colour in PARTS}[key]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(key)}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2 if key == "macro" else 0
    properties.transparent = key == "macro"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
# The picture spans the drawn tree and the legend, not the pad ring.
box = db.DBox()
for key in layers:
    box += top.dbbox_per_layer(layers[key])
box = db.DBox(box.left - 20, box.bottom - 20, box.right + label_room, box.top + 20)
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
