#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import multiprocessing
import re
import sys
import time
from pathlib import Path

import klayout.db as db

MARKERS_LISTED = 5


class CheckError(Exception):
    pass


# LAYER NAMES
def read_layer_names(path):
    """Names by layer/datatype and by layer number, from the kit's layer properties."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read layer names from {path}: {error.strerror}")
    by_pair, by_number = {}, {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)(?:@\d+)?</source>", text):
        pair = (int(layer), int(datatype))
        by_pair[pair] = name
        by_number.setdefault(pair[0], name.split(".")[0])
    if not by_pair:
        raise CheckError(f"no layers named in {path}")
    return by_pair, by_number


def allowed_pairs(names, by_number, pairs):
    """The layer/datatype pairs that may differ: a bare name covers every datatype of its layer."""
    lookup = {name: number for number, name in by_number.items()}
    allowed = set()
    for name in names:
        if match := re.fullmatch(r"(\d+)/(\d+)", name):
            allowed.add((int(match[1]), int(match[2])))
        elif name in lookup:
            allowed.update(pair for pair in pairs if pair[0] == lookup[name])
        else:
            raise CheckError(f"unknown layer {name} in the allowed list")
    return allowed


# LAYOUTS
def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name is None and len(tops) == 1:
        return layout, layout.top_cell()
    if top_name in tops:
        return layout, layout.cell(top_name)
    raise CheckError(f"{path}: top cells {tops}, expected {top_name or 'exactly one'}")


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


# XOR
# The deep mode keeps the cell hierarchy and compares each cell once, which takes Cont (12 million squares
# here) from 140 s flat to about 12 s. Flat and tiled modes flatten every layer and are the slow cross-check.
# The layouts are read once in the parent and shared with the workers by fork. Each worker keeps one deep
# store, because building the hierarchy in it costs more than most layers' XOR.
first = second = store = None


def tiles_of(box, size):
    if size <= 0:
        return [box]
    return [db.Box(x, y, min(x + size, box.right), min(y + size, box.top))
            for y in range(box.bottom, box.top, size) for x in range(box.left, box.right, size)]


def texts_of(layout, cell, index):
    if index is None:
        return collections.Counter()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    texts = collections.Counter()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def compare_layer(pair, mode, tile_size):
    """XOR area, marker count and the first markers of one layer/datatype."""
    start = time.monotonic()
    (layout_a, top_a, indexes_a), (layout_b, top_b, indexes_b) = first, second
    index_a, index_b = indexes_a.get(pair), indexes_b.get(pair)
    if mode == "deep":
        global store
        if store is None:
            store = db.DeepShapeStore()
        shapes_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
        shapes_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
        difference = shapes_a ^ shapes_b
        difference = db.Region() if difference.is_empty() else difference.flatten()
    else:
        difference = db.Region()
        for tile in tiles_of(top_a.bbox() + top_b.bbox(), tile_size if mode == "tiled" else 0):
            clip = db.Region(tile)
            shapes_a = db.Region(top_a.begin_shapes_rec_touching(index_a, tile)) if index_a is not None else db.Region()
            shapes_b = db.Region(top_b.begin_shapes_rec_touching(index_b, tile)) if index_b is not None else db.Region()
            if mode == "tiled":
                shapes_a &= clip
                shapes_b &= clip
            difference += shapes_a ^ shapes_b

    # Pieces cut at tile edges join again here, so a marker is counted once.
    difference.merge()
    texts_a, texts_b = texts_of(layout_a, top_a, index_a), texts_of(layout_b, top_b, index_b)
    text_changes = (texts_a - texts_b) + (texts_b - texts_a)
    dbu = layout_a.dbu
    boxes = sorted((polygon.bbox() for polygon in difference.each()), key=lambda box: (box.left, box.bottom))
    markers = [str(box.to_dtype(dbu)) for box in boxes][:MARKERS_LISTED]
    markers += [f"text {text!r} at {x * dbu:.3f},{y * dbu:.3f}" for text, x, y in text_changes][:MARKERS_LISTED]
    return {
        "area": difference.area() * dbu * dbu,
        "markers": difference.count() + sum(text_changes.values()),
        "first": markers[:MARKERS_LISTED],
        "time": time.monotonic() - start,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("revised")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ, by name (every datatype) or as layer/datatype")
    parser.add_argument("--layer-names", required=True, help="the kit's layer properties file")
    parser.add_argument("--top")
    parser.add_argument("--mode", choices=["deep", "flat", "tiled"], default="deep")
    parser.add_argument("--tile", type=float, default=500.0, help="tile size in um for the tiled mode")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    global first, second
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    start = time.monotonic()
    try:
        by_pair, by_number = read_layer_names(args.layer_names)
        for path in (args.reference, args.revised):
            if not Path(path).is_file():
                raise CheckError(f"cannot read {path}: no such file")
        layout_a, top_a = read_layout(args.reference, args.top)
        layout_b, top_b = read_layout(args.revised, args.top)
        if layout_a.dbu != layout_b.dbu:
            raise CheckError(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
        first = (layout_a, top_a, layer_indexes(layout_a))
        second = (layout_b, top_b, layer_indexes(layout_b))
        pairs = sorted(set(first[2]) | set(second[2]))
        allowed = allowed_pairs(args.allow, by_number, pairs)
        read_time = time.monotonic() - start

        tile_size = int(round(args.tile / layout_a.dbu))
        if args.mode == "tiled" and tile_size <= 0:
            raise CheckError(f"tile size {args.tile} um")
        results, unreadable = {}, []
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(args.threads, mp_context=context) as pool:
            jobs = {pool.submit(compare_layer, pair, args.mode, tile_size): pair for pair in pairs}
            for job in concurrent.futures.as_completed(jobs):
                try:
                    results[jobs[job]] = job.result()
                except concurrent.futures.process.BrokenProcessPool:
                    raise CheckError(f"a worker died while comparing layer {jobs[job][0]}/{jobs[job][1]}")
                except Exception as error:
                    unreadable.append(f"{jobs[job][0]}/{jobs[job][1]}: {error}")
    except CheckError as error:
        report.write_text(f"FAIL {error}\n")
        print(f"FAIL {error}")
        return 1

    # REPORT
    def name_of(pair):
        return by_pair.get(pair, by_number.get(pair[0], "unnamed"))

    lines = [f"reference {args.reference}", f"revised   {args.revised}",
             f"mode      {args.mode}{f' in tiles of {args.tile:g} um' if args.mode == 'tiled' else ''}, {args.threads} workers",
             f"allowed   {' '.join(args.allow) or 'none'}", "",
             f"{'layer':<8} {'name':<24} {'xor um2':>14} {'markers':>8} {'s':>6}  status"]
    unexpected, changed = [], []
    for pair in pairs:
        if pair not in results:
            continue
        result = results[pair]
        if result["markers"] == 0:
            status = "same"
        elif pair in allowed:
            status = "changed"
            changed.append(pair)
        else:
            status = "UNEXPECTED"
            unexpected.append(pair)
            changed.append(pair)
        layer = f"{pair[0]}/{pair[1]}"
        lines.append(f"{layer:<8} {name_of(pair):<24} {result['area']:>14.4f} {result['markers']:>8}"
                     f" {result['time']:>6.1f}  {status}")
        lines += [f"    at {marker}" for marker in result["first"] if status == "UNEXPECTED"]
    lines.append("")
    masks = sorted({pair[0] for pair in changed})
    mask_list = " ".join(by_number.get(number, str(number)) for number in masks) or "none"
    lines.append(f"mask list: {mask_list}")
    lines.append(f"time: read {read_time:.1f} s, total {time.monotonic() - start:.1f} s, {len(pairs)} layers")

    verdict = "PASS every layer outside the allowed list is equal"
    if unreadable:
        verdict = "FAIL cannot compare layers " + "; ".join(sorted(unreadable))
    elif unexpected:
        verdict = ("FAIL layers outside the allowed list differ: "
                   + ", ".join(f"{name_of(pair)} {pair[0]}/{pair[1]}" for pair in unexpected))
    lines.append(verdict)
    report.write_text("\n".join(lines) + "\n")
    print(f"mask list: {mask_list}")
    print(verdict)
    return 1 if unreadable or unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
