#!/usr/bin/env python3
"""Write the spare-cell map of a level from its final DEF."""

import argparse
import math
import re
import statistics
import sys
import textwrap

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_\d+$")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


# Components as {name: (master, x, y)} in DEF units, the units per micron, and the spares' nets
def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"{path}: no units or no components")
    components = {}
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            components[fields[1].replace("\\", "")] = (fields[2], int(place.group(1)), int(place.group(2)))
    return components, int(units.group(1)), spare_nets(path, text)


# Nets on the pins of the spare cells, as {instance: {pin: net}}
def spare_nets(path, text):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no nets")
    pins = {}
    for statement in section.group(1).split(";"):
        fields = statement.split(None, 2)
        if len(fields) < 3 or fields[0] != "-":
            continue
        connections = fields[2].split(" + ")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            instance = instance.replace("\\", "")
            if SPARE.match(instance):
                pins.setdefault(instance, {})[pin] = fields[1]
    return pins


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def table(headings, rows):
    widths = [max(len(headings[column]), *(len(row[column]) for row in rows)) for column in range(len(headings))]
    rule = "  ".join("=" * size for size in widths)
    lines = [rule, "  ".join(f"{text:<{size}}" for text, size in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{size}}" for text, size in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the cell library's LEF, for the cells' sizes")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = {}
    directions = {}
    macro = None
    pin = None
    for line in open(arguments.lef):
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macro = fields[1]
        elif fields[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(fields[1]), float(fields[3]))
        elif fields[:1] == ["PIN"] and macro:
            pin = fields[1]
        elif fields[:1] == ["DIRECTION"] and pin:
            directions[(macro, pin)] = fields[1]
        elif fields[:2] == ["END", pin]:
            pin = None

    components, units, nets = read_def(arguments.def_path)
    groups = {}
    logic = 0
    for name, (master, x, y) in components.items():
        spare = SPARE.match(name)
        if spare:
            groups.setdefault(int(spare.group(1)), {})[spare.group(2)] = (master, x / units, y / units)
        elif master.startswith("sky130_fd_sc_hd__") and not PHYSICAL.search(master):
            logic += 1
    if not groups or not logic:
        sys.exit(f"{arguments.def_path}: no spare cells, or no placed logic")

    # The mix is what most groups hold under each suffix
    suffixes = sorted({suffix for members in groups.values() for suffix in members})
    mix = {}
    for suffix in suffixes:
        masters = [members[suffix][0] for members in groups.values() if suffix in members]
        mix[suffix] = statistics.mode(masters)

    # Used and free spares of each group
    used = []
    free = {}
    for group, members in sorted(groups.items()):
        ties = [nets.get(f"spare_{group:02d}_{suffix}", {}).get("LO")
                for suffix, (master, _, _) in members.items() if master.endswith("conb_1")]
        if len(ties) != 1 or ties[0] is None:
            sys.exit(f"{arguments.def_path}: group {group:02d} has no tie cell with its LO output on a net")
        tie = ties[0]
        free[group] = 0
        for suffix, (master, _, _) in sorted(members.items()):
            if master.endswith("conb_1"):
                continue
            name = f"spare_{group:02d}_{suffix}"
            joined = [pin for pin, net in sorted(nets.get(name, {}).items())
                      if directions.get((master, pin)) == "OUTPUT"
                      or (directions.get((master, pin)) == "INPUT" and net != tie)]
            if joined:
                used.append((f"{group:02d}", name, short(master), ", ".join(joined)))
            else:
                free[group] += 1

    rows = []
    centres = []
    for group, members in sorted(groups.items()):
        boxes = []
        for master, x, y in members.values():
            if master not in sizes:
                sys.exit(f"{master} is not in {arguments.lef}")
            width, height = sizes[master]
            boxes.append((x, y, x + width, y + height))
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
        missing = [suffix for suffix in suffixes if suffix not in members]
        changed = [suffix for suffix in suffixes if suffix in members and members[suffix][0] != mix[suffix]]
        note = "the mix"
        if missing or changed:
            note = "; ".join(part for part in (
                "without " + ", ".join(missing) if missing else "",
                ", ".join(f"{suffix} is {short(members[suffix][0])}" for suffix in changed)) if part)
        rows.append((f"{group:02d}", f"{(x0 + x1) / 2:.1f}", f"{(y0 + y1) / 2:.1f}", f"{x1 - x0:.1f} x {y1 - y0:.1f}",
                     str(len(members)), str(free[group]), note))

    spares = sum(len(members) for members in groups.values())
    gates = spares - sum(1 for members in groups.values() for master, _, _ in members.values() if master.endswith("conb_1"))
    neighbours = []
    for index, (x, y) in enumerate(centres):
        distances = [math.hypot(x - u, y - v) for other, (u, v) in enumerate(centres) if other != index]
        if distances:
            neighbours.append(min(distances))

    ties = "Every input of a group is tied to its tie cell's LO output, and every output is open."
    if used:
        ties = "Every input of a free spare is tied to its group's tie cell's LO output, and its output is open."

    title = f"Spare cells of ``{arguments.level}``"
    lines = [
        f".. Generated by flow/spare_map.py from {arguments.def_path}; do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"The layout holds {gates:,} spare cells in {len(groups)} groups, and a tie cell in each group, "
        f"beside {logic:,} placed logic cells ({100.0 * gates / logic:.1f}%). "
        f"{ties} The flop's CLK is tied low like its other inputs, so it stands outside the clock tree "
        "and the scan chains until an ECO joins it to a leaf net of the tree.",
        "",
    ]
    if neighbours:
        lines += [
            f"The groups stand on a square grid. The nearest neighbour of a group lies "
            f"{min(neighbours):.0f} to {max(neighbours):.0f} um away ({statistics.median(neighbours):.0f} um "
            "as a rule), and a group that the grid put beside a macro's halo or a pin was moved clear of it.",
            "",
        ]
    lines += [
        "Mix",
        "===",
        "",
        "Cell ``spare_GG_NN`` of group GG is the cell under NN below.",
        "",
    ]
    width = max(len(short(master)) for master in mix.values())
    lines += [f"====  {'=' * width}", f"NN    {'cell':<{width}}", f"====  {'=' * width}"]
    for suffix in suffixes:
        lines.append(f"{suffix:<4}  {short(mix[suffix]):<{width}}")
    lines += [f"====  {'=' * width}", ""]

    lines += [
        "Groups",
        "======",
        "",
        "The place is the centre of the group's cells, in um from the level's origin, and the cells "
        "include the tie cell.",
        "",
    ]
    lines += table(("group", "x", "y", "size (um)", "cells", "free", "contents"), rows)

    lines += [
        "Use",
        "===",
        "",
        "A spare cell is used when one of its inputs is on a net other than its group's tie net, "
        "or when its output drives a net. Free cells are counted in the table above, without the tie cell.",
        "",
    ]
    if used:
        lines += [f"{len(used)} of the {gates:,} spare cells are used and {gates - len(used):,} are free. "
                  "The pins below are those that left the tie net or drive a net.", ""]
        lines += table(("group", "cell", "type", "pins"), used)
    else:
        lines += [f"All {gates:,} spare cells are free.", ""]

    with open(arguments.out, "w") as out:
        for line in lines:
            wrapped = textwrap.wrap(line, 78) if len(line) > 78 and not line.startswith(("..", "=")) else [line]
            out.write("\n".join(part.rstrip() for part in wrapped or [""]) + "\n")
    print(f"{arguments.out}: {gates} spare cells in {len(groups)} groups, {len(used)} used")


if __name__ == "__main__":
    main()
