#!/usr/bin/env python3
"""Reserve factors for the SRAMs from the cells' delays on their paths, against the factors in use."""
import argparse
import glob
import os
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="folder with cells_CORNER.txt from checks/sram_factors.tcl")
parser.add_argument("--liberty", required=True, help="folder of the kit's SRAM Liberty files")
parser.add_argument("--r-slow", type=float, required=True)
parser.add_argument("--r-fast", type=float, required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

SLOW, TYPICAL, FAST = "ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"
failures = []


def read_cells(corner):
    path = os.path.join(arguments.cells, "cells_%s.txt" % corner)
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("FAIL  %s" % error)
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit("FAIL  %s: line not understood: %s" % (path, line))
        rows[(fields[0], fields[1])] = (int(fields[2]), float(fields[3]), float(fields[4]))
    if not rows:
        sys.exit("FAIL  %s holds no paths" % path)
    return rows


cells = {corner: read_cells(corner) for corner in (SLOW, TYPICAL, FAST)}
if not (cells[SLOW].keys() == cells[TYPICAL].keys() == cells[FAST].keys()):
    sys.exit("FAIL  the corners timed different path lists")
for key in cells[SLOW]:
    counts = {cells[corner][key][0] for corner in cells}
    if len(counts) != 1:
        failures.append("%s %s: the data path has %s cells at the three corners" % (key[0], key[1], sorted(counts)))


def total(corner, part):
    return sum(row[part] for row in cells[corner].values())


ratios = {}
for corner in (SLOW, FAST):
    ratios[corner] = {
        "data": total(corner, 1) / total(TYPICAL, 1),
        "clock": total(corner, 2) / total(TYPICAL, 2),
        "all": (total(corner, 1) + total(corner, 2)) / (total(TYPICAL, 1) + total(TYPICAL, 2)),
    }
    per_path = [(row[1] + row[2]) / (cells[TYPICAL][key][1] + cells[TYPICAL][key][2])
                for key, row in cells[corner].items()]
    ratios[corner]["low"] = min(per_path)
    ratios[corner]["high"] = max(per_path)
    ratios[corner]["median"] = statistics.median(per_path)


# Process-only ratios of the one SRAM with slow and fast views
def liberty_values(path):
    """Mean of each timing type's table values over the memory's pins."""
    text = open(path).read()
    sums = {}
    for start in [match.end() for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text)]:
        depth = 1
        end = start
        while depth:
            if end >= len(text):
                sys.exit("FAIL  %s: unbalanced timing group" % path)
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        if not kind:
            continue
        for values in re.findall(r"(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\w*\)\s*\{[^}]*?values\s*\(([^)]*)\)",
                                 body):
            numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
            sums.setdefault(kind.group(1), []).extend(numbers)
    return {kind: statistics.mean(values) for kind, values in sums.items()}


liberty = {}
for label, suffix in (("ss", "SS_1p8V_25C"), ("tt", "TT_1p8V_25C"), ("ff", "FF_1p8V_25C")):
    matches = glob.glob(os.path.join(arguments.liberty, "sram_1rw1r_32_256_8_sky130_%s.lib" % suffix))
    if len(matches) != 1:
        sys.exit("FAIL  no Liberty sram_1rw1r_32_256_8_sky130_%s.lib in %s" % (suffix, arguments.liberty))
    liberty[label] = liberty_values(matches[0])
for kind in ("falling_edge", "setup_rising", "hold_rising"):
    if any(kind not in liberty[label] for label in liberty):
        sys.exit("FAIL  the SRAM Liberty files have no %s tables" % kind)

# Factors required and in use
required_slow = max(1.80, 1.10 * ratios[SLOW]["all"])
required_fast = 0.90 * ratios[FAST]["all"]
if arguments.r_slow < required_slow - 1e-9:
    failures.append("R_SLOW %.3f is below the required %.3f" % (arguments.r_slow, required_slow))
if arguments.r_fast > required_fast + 1e-9:
    failures.append("R_FAST %.3f is above the allowed %.3f" % (arguments.r_fast, required_fast))

lines = [
    "# Written by checks/sram_factors.py (make check-sram-factors)",
    "Standard cells on %d SRAM paths (worst setup path of each macro and pin group at ss), flat, func" % len(cells[SLOW]),
    "%-14s %10s %10s %10s %10s %10s %10s" % ("corner", "data ns", "clock ns", "ratio", "data", "clock", "per path"),
]
lines.append("%-14s %10.3f %10.3f %10s %10s %10s %10s" % (TYPICAL, total(TYPICAL, 1), total(TYPICAL, 2), "1", "1", "1", "-"))
for corner in (SLOW, FAST):
    r = ratios[corner]
    lines.append("%-14s %10.3f %10.3f %10.3f %10.3f %10.3f %4.3f-%4.3f" % (
        corner, total(corner, 1), total(corner, 2), r["all"], r["data"], r["clock"], r["low"], r["high"]))
lines.append("")
lines.append("Process-only ratios of sram_1rw1r_32_256_8_sky130 at 1.8 V, 25 C (mean of the Liberty tables)")
lines.append("%-22s %10s %10s %10s %8s %8s" % ("arc", "ss ns", "tt ns", "ff ns", "ss/tt", "ff/tt"))
for kind, label in (("falling_edge", "clock to output"), ("setup_rising", "setup"), ("hold_rising", "hold")):
    ss, tt, ff = (liberty[corner][kind] for corner in ("ss", "tt", "ff"))
    lines.append("%-22s %10.4f %10.4f %10.4f %8.3f %8.3f" % (label, ss, tt, ff, ss / tt, ff / tt))
lines.append("")
lines.append("R_SLOW in use %.3f, required max(1.80, 1.10 x %.3f) = %.3f" % (arguments.r_slow, ratios[SLOW]["all"], required_slow))
lines.append("R_FAST in use %.3f, allowed 0.90 x %.3f = %.3f" % (arguments.r_fast, ratios[FAST]["all"], required_fast))
for failure in failures:
    lines.append("FAIL  " + failure)
lines.append("sram factors: %s" % ("fail" if failures else "pass"))
open(arguments.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
