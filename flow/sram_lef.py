#!/usr/bin/env python3
"""Run-time copy of a kit SRAM's LEF for the flow."""
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def ring_columns(lines):
    columns = []
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin in ("vccd1", "vssd1") and layer == "met4":
            match = RECT.match(line)
            if match:
                x0, y0, x1, y1 = map(float, match.group(2, 3, 4, 5))
                columns.append((x0, x1))
    return columns


# The met4 obstructions close the ends of the supply ring's columns, so no met4
# strap could reach a column from outside. They are cut back to the columns'
# outline and the wide-metal spacing around it, since the kit's GDS has no met4
# within 8 um of the west and east edges beyond the columns themselves.
SPACING = 0.4


def cut(rect, columns):
    pieces = [rect]
    for left, right in columns:
        left -= SPACING
        right += SPACING
        kept = []
        for x0, y0, x1, y1 in pieces:
            if x1 <= left or x0 >= right:
                kept.append((x0, y0, x1, y1))
                continue
            if x0 < left:
                kept.append((x0, y0, left, y1))
            if x1 > right:
                kept.append((right, y0, x1, y1))
        pieces = kept
    return pieces


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_lef.py KIT.lef COPY.lef")
    lines = open(sys.argv[1]).read().splitlines()
    columns = ring_columns(lines)
    if len(columns) != 4:
        sys.exit("sram_lef.py: expected four met4 ring columns in %s, found %d" % (sys.argv[1], len(columns)))
    output = []
    in_obstruction = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        if words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if in_obstruction and layer == "met4" and match:
            rect = tuple(map(float, match.group(2, 3, 4, 5)))
            pieces = cut(rect, columns)
            if pieces == [rect]:
                output.append(line)
                continue
            for x0, y0, x1, y1 in pieces:
                output.append("%sRECT  %.3f %.3f %.3f %.3f ;" % (match.group(1), x0, y0, x1, y1))
            continue
        output.append(line)
        # A gate area on every input, so that antenna repair protects it
        if "DIRECTION INPUT ;" in line:
            output.append("      ANTENNAGATEAREA 0.06 ;")
    open(sys.argv[2], "w").write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
