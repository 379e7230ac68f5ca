#!/usr/bin/env python3
"""Cases for signoff/rules/tm2_wide_space.drc.

make_cases writes a GDS of TopMetal2 pairs, each in its own 200 um square, with the number of TM2.bR markers
that the rule asks for in each. check reads the script's report on that GDS and fails unless every square holds
exactly its expected markers and none lies outside them. The GDS is generated into the build folder by this file.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "tm2_cases"
TM2 = (134, 0)
IND = (27, 0)
SQUARE = 200.0

# name: (shapes as (layer, x0, y0, x1, y1) in um inside the square, markers expected)
CASES = {
    "core_ring_4um": ([(TM2, 10, 10, 160, 20), (TM2, 10, 24, 160, 34)], 1),        # the 1.8 ring: 10 um lines 4 um apart
    "core_ring_5um": ([(TM2, 10, 10, 160, 20), (TM2, 10, 25, 160, 35)], 0),        # the same 5 um apart
    "short_run": ([(TM2, 10, 10, 50, 20), (TM2, 10, 24, 50, 34)], 0),              # 40 um side by side
    "run_just_over": ([(TM2, 10, 10, 60.5, 20), (TM2, 10, 24, 60.5, 34)], 1),      # 50.5 um side by side
    "wide_and_narrow": ([(TM2, 10, 10, 160, 20), (TM2, 10, 24, 160, 26)], 1),      # 10 um beside 2 um
    "both_5um": ([(TM2, 10, 10, 160, 15), (TM2, 10, 19, 160, 24)], 0),             # neither is wider than 5 um
    "upright": ([(TM2, 10, 10, 20, 160), (TM2, 23, 10, 33, 160)], 1),              # 3 um apart, running up
    "in_inductor": ([(IND, 0, 0, 200, 200), (TM2, 10, 10, 160, 20), (TM2, 10, 24, 160, 34)], 0),
}


def square_origin(index):
    return (index % 4) * SQUARE, (index // 4) * SQUARE


def make_cases(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    for index, (shapes, _) in enumerate(CASES.values()):
        ox, oy = square_origin(index)
        for (layer, datatype), x0, y0, x1, y1 in shapes:
            box = db.DBox(ox + x0, oy + y0, ox + x1, oy + y1)
            top.shapes(layout.layer(layer, datatype)).insert(box)
    # A U-shaped line, one polygon, whose 3 um slot runs 110 um: the rule holds inside one line too.
    index = len(CASES)
    ox, oy = square_origin(index)
    u = db.DPolygon([db.DPoint(ox + x, oy + y) for x, y in
                     [(10, 10), (130, 10), (130, 33), (10, 33), (10, 23), (120, 23), (120, 20), (10, 20)]])
    top.shapes(layout.layer(*TM2)).insert(u)
    layout.write(path)


def expected():
    names = list(CASES) + ["slot_in_one_line"]
    counts = [count for _, count in CASES.values()] + [1]
    return [(name, count, square_origin(index)) for index, (name, count) in enumerate(zip(names, counts))]


def check(report):
    root = ElementTree.parse(report).getroot()
    if root.findtext("top-cell") != TOP:
        sys.exit(f"FAIL {report} is no report on {TOP}")
    found = {name: 0 for name, _, _ in expected()}
    stray = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        values = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, point)) for point in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", values)]
        if rule != "TM2.bR" or not points:
            stray.append(f"{rule} {values}")
            continue
        x, y = points[0]
        for name, _, (ox, oy) in expected():
            if ox <= x < ox + SQUARE and oy <= y < oy + SQUARE:
                found[name] += 1
                break
        else:
            stray.append(f"{rule} {values}")
    bad = [f"{name}: {found[name]} markers, {count} expected" for name, count, _ in expected() if found[name] != count]
    for name, count, _ in expected():
        print(f"{'ok  ' if found[name] == count else 'FAIL'} {name}: {found[name]} markers, {count} expected")
    if bad or stray:
        sys.exit("FAIL " + "; ".join(bad + [f"marker outside the cases: {text}" for text in stray]))
    print(f"tm2_wide_space: all {len(found)} cases as expected")


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["make", "check"])
parser.add_argument("path", help="the GDS to write, or the report to read")
args = parser.parse_args()
make_cases(args.path) if args.action == "make" else check(args.path)
