#!/usr/bin/env python3
"""Table of the mask layers that differ between two GDS files of a level."""
import argparse
import multiprocessing
import os
import sys
import textwrap
import time

import klayout.db as db

# The deep booleans gain little from the shape store's own threads on this
# hierarchy (12.4 s with four threads against 12.9 s with one, for four metal
# layers of the top), so the layers are shared out among four processes of
# one thread each.
WORKERS = 4
THREADS = 1

# GDS layer and datatypes of sky130, as the PDK's layer properties name them
NAMES = {}
for name, number in (("nwell", 64), ("poly", 66), ("li1", 67), ("met1", 68), ("met2", 69), ("met3", 70),
                     ("met4", 71), ("met5", 72)):
    NAMES[(number, 20)] = name
    NAMES[(number, 16)] = name + ".pin"
    NAMES[(number, 5)] = name + ".label"
NAMES.update({
    (65, 20): "diff", (65, 16): "diff.pin", (65, 6): "diff.label",
    (65, 44): "tap", (65, 48): "tap.pin", (65, 5): "tap.label",
    (66, 44): "licon1", (67, 44): "mcon", (68, 44): "via", (69, 44): "via2", (70, 44): "via3", (71, 44): "via4",
})

# Both layouts, read before the workers are forked so that they share them,
# and each worker's shape store
layouts = {}
store = None


def read(path, top_name):
    if not os.path.isfile(path):
        sys.exit(f"mask_diff: {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask_diff: {path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"mask_diff: {path} has no cell {top_name}")
    return layout, top


# Which kinds of shape a layer holds anywhere in the hierarchy
def holds(layout, index, flags):
    if index is None:
        return False
    return any(next(cell.shapes(index).each(flags), None) is not None for cell in layout.each_cell())


def start_worker():
    global store
    store = db.DeepShapeStore()
    store.threads = THREADS


# XOR of the merged polygons, and labels that are in one file but not, with
# the same text and place, in the other. A label becomes a small box that
# carries its text as a property, and the boolean only meets boxes of equal text.
def compare(pair):
    began = time.time()
    regions = []
    texts = []
    for layout, top in layouts.values():
        index = layout.find_layer(*pair)
        regions.append(db.Region(top.begin_shapes_rec(index), store)
                       if holds(layout, index, db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths)
                       else db.Region())
        texts.append(db.Texts(top.begin_shapes_rec(index), store).polygons(1, "text")
                     if holds(layout, index, db.Shapes.STexts) else db.Region())

    # Deep mode leaves the XOR cut up along the cell hierarchy, so it is
    # flattened and merged before its polygons are counted.
    difference = db.Region() if all(region.is_empty() for region in regions) else regions[0] ^ regions[1]
    difference.flatten()
    difference = difference.merged()
    shapes = difference.count()
    area = difference.area() * layouts["before"][0].dbu ** 2

    moved = 0
    if not all(text.is_empty() for text in texts):
        same_text = db.Region.SamePropertiesConstraint
        moved = texts[0].not_(texts[1], same_text).count() + texts[1].not_(texts[0], same_text).count()
    return pair, shapes, area, moved, time.time() - began


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    start = time.time()
    layouts["before"] = read(arguments.before, arguments.top)
    layouts["after"] = read(arguments.after, arguments.top)
    before, after = layouts["before"][0], layouts["after"][0]
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"mask_diff: database units differ ({before.dbu} and {after.dbu} um)")
    print(f"read both files in {time.time() - start:.0f} s")

    pairs = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    results = {}
    with multiprocessing.get_context("fork").Pool(WORKERS, initializer=start_worker) as pool:
        for pair, shapes, area, moved, seconds in pool.imap_unordered(compare, pairs):
            results[pair] = (shapes, area, moved)
            print(f"{NAMES.get(pair, '-'):<12} {pair[0]}/{pair[1]:<4} polygons {shapes} area {area:.3f} um2 "
                  f"labels {moved} ({seconds:.1f} s)", flush=True)

    rows = []
    for pair in pairs:
        shapes, area, moved = results[pair]
        rows.append((NAMES.get(pair, "-"), f"{pair[0]}/{pair[1]}", f"{shapes:,}", f"{area:,.3f}", f"{moved:,}",
                     "yes" if shapes or moved else "no"))
    changed = sum(1 for row in rows if row[-1] == "yes")

    title = f"Mask changes of ``{arguments.top}``"
    lines = [
        f".. Generated by flow/mask_diff.py from {arguments.before} and {arguments.after}; do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        f"The two layouts were compared over the whole flattened ``{arguments.top}`` cell, on each of the "
        f"{len(rows)} layers that either file holds, and {changed} of them differ. "
        "Polygons and area are those of the XOR of the merged shapes. Labels count the labels "
        "found in one file but not, with the same text and place, in the other.",
        "",
        f"Before: ``{arguments.before}``",
        "",
        f"After: ``{arguments.after}``",
        "",
    ]
    headings = ("layer", "GDS", "XOR polygons", "XOR area (um2)", "labels", "changed")
    widths = [max(len(headings[column]), *(len(row[column]) for row in rows)) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(f"{text:<{width}}" for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines += [rule]

    with open(arguments.output, "w") as out:
        for line in lines:
            wrapped = textwrap.wrap(line, 78) if len(line) > 78 and not line.startswith(("..", "=")) else [line]
            out.write("\n".join(wrapped or [""]) + "\n")
    print(f"{arguments.output}: {changed} of {len(rows)} layers changed, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
