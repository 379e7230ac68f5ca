import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1800)
args = parser.parse_args()

# MASTER SIZES
sizes = {}
for path in args.lef:
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# DEF
units = None
die = None
rows = []
components = []
pins = {}
section = None
pin = None
with open(args.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = db.DBox(*(float(words[i]) / units for i in (2, 3, 6, 7)))
        elif words[0] == "ROW":
            rows.append((float(words[3]) / units, float(words[4]) / units, int(words[7]) * float(words[11]) / units))
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            if section == "PINS":
                break
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed and (words[2].startswith(("sg13g2_IOPad", "sg13g2_Corner", "RM_IHPSG13", "bondpad"))):
                components.append((words[1], words[2], float(placed[1]) / units, float(placed[2]) / units,
                                   placed[3]))
        elif section == "PINS" and words[0] == "-":
            pin = words[1] if "SIGNAL" in words else None
        elif section == "PINS" and pin and words[:2] == ["+", "FIXED"]:
            pins[pin] = db.DPoint(float(words[3]) / units, float(words[4]) / units)
if die is None or not rows or not components:
    sys.exit(f"{args.def_file} holds no die area, rows or placed pads")

row_ys = sorted({y for _, y, _ in rows})
row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
core = db.DBox(min(x for x, _, _ in rows), row_ys[0], max(x + length for x, _, length in rows), row_ys[-1] + row_height)


def placed_box(master, x, y, orient):
    if master not in sizes:
        sys.exit(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# PADS BY SIDE
pads = []
bond_pads = {}
macros = []
corners = []
for name, master, x, y, orient in components:
    box = placed_box(master, x, y, orient)
    if master.startswith("bondpad"):
        bond_pads[name.removeprefix("IO_BOND_")] = box
    elif master.startswith("sg13g2_IOPad"):
        pads.append({"name": name, "master": master, "box": box})
    elif master.startswith("sg13g2_Corner"):
        corners.append(box)
    else:
        macros.append((name, box))

rails = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
         "sg13g2_IOPadIOVss": "IOVSS"}
for pad in pads:
    box = pad["box"]
    if box.width() > box.height():
        pad["side"] = "west" if box.center().x < die.center().x else "east"
        pad["key"] = -box.center().y
    else:
        pad["side"] = "south" if box.center().y < die.center().y else "north"
        pad["key"] = box.center().x
    pad["bond"] = bond_pads.get(pad["name"])
    if pad["bond"] is None:
        sys.exit(f"pad {pad['name']} has no bond pad")
    labels = [port for port, point in pins.items() if box.contains(point)]
    pad["label"] = rails.get(pad["master"]) or (labels[0] if len(labels) == 1 else None)
    if pad["label"] is None:
        sys.exit(f"pad {pad['name']} carries {len(labels)} signal ports")

order = []
for side in ("west", "north", "east", "south"):
    order += sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["key"])

# FIGURES
print(f"die {die.width():.2f} x {die.height():.2f} um, core {core.width():.2f} x {core.height():.2f} um "
      f"at ({core.left:.2f}, {core.bottom:.2f})")
for side in ("west", "north", "east", "south"):
    centres = [pad["bond"].center() for pad in order if pad["side"] == side]
    along = [point.y for point in centres] if side in ("west", "east") else [point.x for point in centres]
    steps = [abs(b - a) for a, b in zip(along, along[1:])]
    bond = [pad["bond"] for pad in order if pad["side"] == side][0]
    edge = {"west": bond.left - die.left, "east": die.right - bond.right,
            "north": die.top - bond.top, "south": bond.bottom - die.bottom}[side]
    print(f"{side}: {len(centres)} pads, bond pad pitch {min(steps):.2f} to {max(steps):.2f} um, "
          f"bond pad {edge:.2f} um from the die edge")

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("die")
colours = {
    "die": 0xf4f4f4, "core": 0xffffff, "macro": 0xc8d4e4, "corner": 0xd8d8d8, "bond": 0xb8a070,
    "in": 0xbfe3b4, "out": 0xf6cf9a, "core_supply": 0xf2b8b8, "io_supply": 0xd4c4ec, "text": 0x202020,
}
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, start=1)}


def text(string, x, y, size, rotate=False):
    label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    label.size = size
    label.font = 2
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)


top.shapes(layers["die"]).insert(die)
top.shapes(layers["core"]).insert(core)
for box in corners:
    top.shapes(layers["corner"]).insert(box)
for name, box in macros:
    top.shapes(layers["macro"]).insert(box)
    text(re.sub(r"^u_core\.(\w+)\.u_mem$", r"\1", name), box.center().x, box.center().y, 28)

for number, pad in enumerate(order, start=1):
    kind = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadVdd": "core_supply", "sg13g2_IOPadVss": "core_supply",
            "sg13g2_IOPadIOVdd": "io_supply", "sg13g2_IOPadIOVss": "io_supply"}.get(pad["master"], "out")
    box, bond = pad["box"], pad["bond"]
    top.shapes(layers[kind]).insert(box)
    top.shapes(layers["bond"]).insert(bond)
    vertical = pad["side"] in ("north", "south")
    text(pad["label"], box.center().x, box.center().y, 17 if len(pad["label"]) > 9 else 20, vertical)
    text(str(number), bond.center().x, bond.center().y, 30)

# The legend stands in the band east of the store column, above the middle of the core.
column_right = max(box.right for name, box in macros if re.search(r"\.u_es\d\.", name))
legend_x = (column_right + core.right) / 2 - 100
legend_y = core.center().y + 300
for index, (kind, meaning) in enumerate((("in", "input"), ("out", "output, 16 mA"), ("core_supply", "VDD, VSS"),
                                         ("io_supply", "IOVDD, IOVSS"), ("bond", "bond pad, 70 um"))):
    y = legend_y - index * 60
    top.shapes(layers[kind]).insert(db.DBox(legend_x - 150, y - 20, legend_x - 110, y + 20))
    label = db.DText(meaning, db.DTrans(db.DVector(legend_x - 95, y)))
    label.size = 26
    label.font = 2
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)

# IMAGE
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.clear_layers()
for name, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x404040 if name != "text" else colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

area = die.enlarged(20, 20)
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, height, 0, 0, 0, area, False)
print(f"picture {args.out}, {args.width} x {height} px")
