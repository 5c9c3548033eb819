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
    """Cell arcs of each path: {(memory, group): [(part, from, to, edge, delay)]}."""
    path = os.path.join(arguments.cells, "cells_%s.txt" % corner)
    paths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("FAIL  %s" % error)
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7 or fields[2] not in ("data", "clock"):
            sys.exit("FAIL  %s: line not understood: %s" % (path, line))
        paths.setdefault((fields[0], fields[1]), []).append(
            (fields[2], fields[3], fields[4], fields[5], float(fields[6])))
    if not paths:
        sys.exit("FAIL  %s holds no paths" % path)
    return paths


cells = {corner: read_cells(corner) for corner in (SLOW, TYPICAL, FAST)}
if not (cells[SLOW].keys() == cells[TYPICAL].keys() == cells[FAST].keys()):
    sys.exit("FAIL  the corners timed different path lists")
for key in cells[SLOW]:
    shapes = {tuple(arc[:4] for arc in cells[corner][key]) for corner in cells}
    if len(shapes) != 1:
        failures.append("%s %s: the path has different cell arcs at the three corners" % key)


def arcs(corner, parts):
    """Each distinct arc once, with its largest delay over the paths."""
    distinct = {}
    for path in cells[corner].values():
        for part, start, end, edge, delay in path:
            if part in parts:
                distinct[(start, end, edge)] = max(delay, distinct.get((start, end, edge), delay))
    return distinct


def path_sums(corner, parts):
    return {key: sum(arc[4] for arc in path if arc[0] in parts) for key, path in cells[corner].items()}


MEASURES = (("every arc once", ("data", "clock")), ("data path arcs once", ("data",)),
            ("clock path arcs once", ("clock",)))
totals = {corner: {name: sum(arcs(corner, parts).values()) for name, parts in MEASURES} for corner in cells}
counts = {name: len(arcs(TYPICAL, parts)) for name, parts in MEASURES}
ratios = {}
for corner in (SLOW, FAST):
    ratios[corner] = {name: totals[corner][name] / totals[TYPICAL][name] for name, _ in MEASURES}
    for label, parts in (("path", ("data", "clock")), ("path data", ("data",))):
        sums = path_sums(corner, parts)
        typical = path_sums(TYPICAL, parts)
        per_path = [sums[key] / typical[key] for key in sums if typical[key] > 0]
        ratios[corner][label] = (min(per_path), max(per_path))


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
# The slow factor covers the larger of the ratios over all arcs and over the
# data path's arcs, with sign-off's 10%; the fast factor the smaller, less 10%
# taken either way.
slow_ratio = max(ratios[SLOW]["every arc once"], ratios[SLOW]["data path arcs once"])
fast_ratio = min(ratios[FAST]["every arc once"], ratios[FAST]["data path arcs once"])
required_slow = max(1.80, 1.10 * slow_ratio)
required_fast = min(0.90 * fast_ratio, fast_ratio - 0.10)
if arguments.r_slow < required_slow - 1e-9:
    failures.append("R_SLOW %.3f is below the required %.3f" % (arguments.r_slow, required_slow))
if arguments.r_fast > required_fast + 1e-9:
    failures.append("R_FAST %.3f is above the allowed %.3f" % (arguments.r_fast, required_fast))

lines = [
    "# Written by checks/sram_factors.py (make check-sram-factors)",
    "Standard-cell arcs on %d SRAM paths (worst setup path of each macro and pin group at ss), flat, func"
    % len(cells[SLOW]),
    "%-22s %6s %10s %10s %10s %8s %8s" % ("cells", "arcs", "tt ns", "ss ns", "ff ns", "ss/tt", "ff/tt"),
]
for name, _ in MEASURES:
    lines.append("%-22s %6d %10.3f %10.3f %10.3f %8.3f %8.3f" % (
        name, counts[name], totals[TYPICAL][name], totals[SLOW][name], totals[FAST][name],
        ratios[SLOW][name], ratios[FAST][name]))
for label in ("path", "path data"):
    lines.append("%-22s %6s %10s %10s %10s %8s %8s" % (
        "range a " + label.replace("path data", "path, data"), "", "", "", "",
        "%.3f-%.3f" % ratios[SLOW][label], "%.3f-%.3f" % ratios[FAST][label]))
lines.append("")
lines.append("Process-only ratios of sram_1rw1r_32_256_8_sky130 at 1.8 V, 25 C (mean of the Liberty tables)")
lines.append("%-22s %10s %10s %10s %8s %8s" % ("arc", "ss ns", "tt ns", "ff ns", "ss/tt", "ff/tt"))
for kind, label in (("falling_edge", "clock to output"), ("setup_rising", "setup"), ("hold_rising", "hold")):
    ss, tt, ff = (liberty[corner][kind] for corner in ("ss", "tt", "ff"))
    lines.append("%-22s %10.4f %10.4f %10.4f %8.3f %8.3f" % (label, ss, tt, ff, ss / tt, ff / tt))
lines.append("")
lines.append("R_SLOW in use %.3f, required max(1.80, 1.10 x %.3f) = %.3f" % (arguments.r_slow, slow_ratio, required_slow))
lines.append("R_FAST in use %.3f, allowed min(0.90 x %.3f, %.3f - 0.10) = %.3f" % (
    arguments.r_fast, fast_ratio, fast_ratio, required_fast))
for failure in failures:
    lines.append("FAIL  " + failure)
lines.append("sram factors: %s" % ("fail" if failures else "pass"))
open(arguments.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
