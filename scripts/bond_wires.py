#!/usr/bin/env python3
"""usage: bond_wires.py --def FINAL.def --lef BONDPAD.lef [--old-def OLD.def] [--pitch UM] [--lead-end UM] [--out FILE]"""
import argparse
import math
import re
import sys

SIDES = ["west", "north", "east", "south"]
PADS_PER_SIDE = 16


def fail(message):
    sys.exit(f"bond_wires: {message}")


def bond_pad_width(path):
    try:
        size = re.search(r"MACRO bondpad_70x70.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not size:
        fail(f"{path} has no size of bondpad_70x70")
    return float(size.group(1))


def read_pads(path, width):
    """Bond pad centres of a DEF in um from the die centre, by side in the order of the pad table."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    pads = {side: [] for side in SIDES}
    for name, x, y in re.findall(r"- IO_BOND_(\S+) bondpad_70x70 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        px, py = int(x) / dbu + width / 2 - centre[0], int(y) / dbu + width / 2 - centre[1]
        half_x, half_y = (x1 - x0) / 2, (y1 - y0) / 2
        distances = {"west": px + half_x, "east": half_x - px, "south": py + half_y, "north": half_y - py}
        side = min(distances, key=distances.get)
        signal = name.removeprefix("u_pad_").removesuffix(".u_io")
        pads[side].append((signal, px, py))
    for side in SIDES:
        if len(pads[side]) != PADS_PER_SIDE:
            fail(f"{path}: {len(pads[side])} bond pads on the {side} side, not {PADS_PER_SIDE}")
    # pad table order: west and east from north to south, north and south from west to east
    pads["west"].sort(key=lambda pad: -pad[2])
    pads["east"].sort(key=lambda pad: -pad[2])
    pads["north"].sort(key=lambda pad: pad[1])
    pads["south"].sort(key=lambda pad: pad[1])
    return [(side, index, pad) for side in SIDES for index, pad in enumerate(pads[side])], (x1 - x0, y1 - y0)


def wire(side, index, px, py, pitch, lead_end):
    """Plan length from a bond pad centre to the inner end of the lead at the same place on its side."""
    along = (index - (PADS_PER_SIDE - 1) / 2) * pitch
    if side == "west":
        lead = (-lead_end, -along)
    elif side == "east":
        lead = (lead_end, -along)
    elif side == "north":
        lead = (along, lead_end)
    else:
        lead = (along, -lead_end)
    return math.hypot(lead[0] - px, lead[1] - py)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().removeprefix("usage: "))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--old-def")
    parser.add_argument("--lef", required=True, help="LEF of the bond pad cell")
    parser.add_argument("--pitch", type=float, default=500.0, help="lead pitch, um")
    parser.add_argument("--lead-end", type=float, default=4100.0, help="package centre to the inner lead ends, um")
    parser.add_argument("--out")
    args = parser.parse_args()
    width = bond_pad_width(args.lef)
    new, new_die = read_pads(args.def_file, width)
    old, old_die = read_pads(args.old_def, width) if args.old_def else (None, None)
    if old and [pad[2][0] for pad in old] != [pad[2][0] for pad in new]:
        fail("the two layouts differ in pad order")

    rows = []
    longest = 0.0
    for number, (side, index, (signal, px, py)) in enumerate(new, 1):
        length = wire(side, index, px, py, args.pitch, args.lead_end)
        longest = max(longest, length)
        row = [str(number), f"{side} {index + 1}", signal, f"{px:.1f}, {py:.1f}", f"{length:.0f}"]
        if old:
            _, old_index, (_, ox, oy) = old[number - 1]
            old_length = wire(side, old_index, ox, oy, args.pitch, args.lead_end)
            row[3:3] = [f"{ox:.1f}, {oy:.1f}"]
            row += [f"{old_length:.0f}"]
        rows.append(row)

    header = ["no", "side", "pad", "centre (um)", "wire (um)"]
    if old:
        header = ["no", "side", "pad", "1.5 centre (um)", "1.6 centre (um)", "1.6 wire (um)", "1.5 wire (um)"]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule]
    text = "\n".join(lines) + "\n"
    summary = f"die {new_die[0]:.2f} x {new_die[1]:.2f} um, longest wire {longest:.0f} um"
    if args.out:
        sources = " and ".join(path for path in (args.old_def, args.def_file) if path)
        header = (f".. Generated by scripts/bond_wires.py from {sources}, lead pitch {args.pitch:g} um, lead ends "
                  f"{args.lead_end:g} um\n   from the package centre. Run make bond-wires after a new layout, and do "
                  f"not edit this file.\n\n")
        open(args.out, "w").write(header + text)
    else:
        sys.stdout.write(text)
    print(summary, file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
