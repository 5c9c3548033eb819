#!/usr/bin/env python3
"""Outline and pin shapes of one macro of a LEF, as a table, or compared with a table."""

import argparse
import re
import sys


def read_macro(path, macro):
    """The macro's size and its pins' shapes, as (size, {pin: (direction, use, shapes)})."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", "", []]
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif words[0] == "USE":
                pins[pin][1] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise SystemExit(f"{path} line {number}: RECT before any LAYER in pin {pin}")
                pins[pin][2].append((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
    if size is None:
        raise SystemExit(f"{path}: no macro {macro} with a SIZE")
    if not pins:
        raise SystemExit(f"{path}: macro {macro} has no pins")
    return size, {name: (direction, use, sorted(shapes)) for name, (direction, use, shapes) in pins.items()}


def table_lines(size, pins):
    lines = ["size %.3f %.3f" % size]
    for name in sorted(pins):
        direction, use, shapes = pins[name]
        for shape in shapes:
            lines.append("pin %s %s %s %s %.3f %.3f %.3f %.3f" % ((name, direction, use) + shape))
    return lines


def read_table(path):
    size = None
    pins = {}
    with open(path) as table:
        for number, line in enumerate(table, start=1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "size" and len(words) == 3:
                size = (float(words[1]), float(words[2]))
            elif words[0] == "pin" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                entry = pins.setdefault(name, (direction, use, []))
                entry[2].append((layer,) + tuple(float(value) for value in words[5:9]))
            else:
                raise SystemExit(f"{path} line {number}: not a size or pin line: {line.rstrip()}")
    if size is None or not pins:
        raise SystemExit(f"{path}: no size or no pins")
    return size, {name: (direction, use, sorted(shapes)) for name, (direction, use, shapes) in pins.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", help="write the table here")
    parser.add_argument("--source", default="", help="what the LEF is, for the table's title line")
    parser.add_argument("--against", help="a table to compare with; any difference fails")
    arguments = parser.parse_args()

    size, pins = read_macro(arguments.lef, arguments.macro)

    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(f"# Written by flow/lef_pins.py from {arguments.source or arguments.lef}: "
                      f"outline of {arguments.macro} and every pin shape (layer, rectangle in um)\n")
            out.write("\n".join(table_lines(size, pins)) + "\n")

    if not arguments.against:
        return 0

    reference_size, reference = read_table(arguments.against)
    differences = []
    if size != reference_size:
        differences.append("outline %.3f x %.3f, was %.3f x %.3f" % (size + reference_size))
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            differences.append(f"pin {name}: missing")
        elif name not in reference:
            differences.append(f"pin {name}: new")
        elif pins[name][:2] != reference[name][:2]:
            differences.append("pin %s: %s %s, was %s %s" % ((name,) + pins[name][:2] + reference[name][:2]))
        elif pins[name][2] != reference[name][2]:
            now = " ".join("%s %g %g %g %g" % shape for shape in pins[name][2])
            was = " ".join("%s %g %g %g %g" % shape for shape in reference[name][2])
            differences.append(f"pin {name}: moved to {now}, was {was}")
    for difference in differences[:40]:
        print(f"FAIL  {difference}")
    if differences:
        print(f"lef pins: {len(differences)} difference(s) from {arguments.against}")
        return 1
    print(f"lef pins: pass, outline and {len(pins)} pins as in {arguments.against}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
