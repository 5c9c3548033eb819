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
parser.add_argument("--slow", action="append", required=True, metavar="CORNER=R_SLOW")
parser.add_argument("--fast", action="append", required=True, metavar="CORNER=R_FAST")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

TYPICAL = "tt_025C_1v80"


def factors(pairs, prefix):
    """{corner: factor} from CORNER=FACTOR arguments, each corner of the named kind."""
    chosen = {}
    for pair in pairs:
        corner, _, value = pair.partition("=")
        if not corner.startswith(prefix + "_") or corner in chosen:
            sys.exit("FAIL  %s: not an %s corner, or named twice" % (pair, prefix))
        try:
            chosen[corner] = float(value)
        except ValueError:
            sys.exit("FAIL  %s: no factor" % pair)
    return chosen


in_use = {**factors(arguments.slow, "ss"), **factors(arguments.fast, "ff")}
SLOW = [corner for corner in in_use if corner.startswith("ss")]
FAST = [corner for corner in in_use if corner.startswith("ff")]
CORNERS = [TYPICAL] + SLOW + FAST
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


cells = {corner: read_cells(corner) for corner in CORNERS}
if any(cells[corner].keys() != cells[TYPICAL].keys() for corner in CORNERS):
    sys.exit("FAIL  the corners timed different path lists")
for key in cells[TYPICAL]:
    shapes = {tuple(arc[:4] for arc in cells[corner][key]) for corner in cells}
    if len(shapes) != 1:
        failures.append("%s %s: the path has different cell arcs at the %d corners" % (*key, len(CORNERS)))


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
for corner in SLOW + FAST:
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
# A slow factor covers the larger of the ratios over all arcs and over the
# data path's arcs, with sign-off's 10%, and a fast factor the smaller, less
# 10% taken either way. Each corner is held to its own factor.
bounds = {}
for corner in SLOW:
    ratio = max(ratios[corner]["every arc once"], ratios[corner]["data path arcs once"])
    bounds[corner] = (ratio, max(1.80, 1.10 * ratio))
    if in_use[corner] < bounds[corner][1] - 1e-9:
        failures.append("%s R_SLOW %.3f is below the required %.3f" % (corner, in_use[corner], bounds[corner][1]))
for corner in FAST:
    ratio = min(ratios[corner]["every arc once"], ratios[corner]["data path arcs once"])
    bounds[corner] = (ratio, min(0.90 * ratio, ratio - 0.10))
    if in_use[corner] > bounds[corner][1] + 1e-9:
        failures.append("%s R_FAST %.3f is above the allowed %.3f" % (corner, in_use[corner], bounds[corner][1]))

timed = SLOW + FAST
lines = [
    "# Written by checks/sram_factors.py (make check-sram-factors)",
    "Standard-cell arcs on %d SRAM paths (worst setup path of each macro and pin group at %s), flat, func"
    % (len(cells[TYPICAL]), SLOW[0]),
    "%-22s %6s %13s" % ("cells, ns", "arcs", TYPICAL) + "".join(" %13s" % corner for corner in timed),
]
for name, _ in MEASURES:
    lines.append("%-22s %6d %13.3f" % (name, counts[name], totals[TYPICAL][name])
                 + "".join(" %13.3f" % totals[corner][name] for corner in timed))
lines.append("")
lines.append("%-22s %6s %13s" % ("cells, ratio to tt", "", "") + "".join(" %13s" % corner for corner in timed))
for name, _ in MEASURES:
    lines.append("%-22s %6s %13s" % (name, "", "") + "".join(" %13.3f" % ratios[corner][name] for corner in timed))
for label in ("path", "path data"):
    lines.append("%-22s %6s %13s" % ("range a " + label.replace("path data", "path, data"), "", "")
                 + "".join(" %13s" % ("%.3f-%.3f" % ratios[corner][label]) for corner in timed))
lines.append("")
lines.append("Process-only ratios of sram_1rw1r_32_256_8_sky130 at 1.8 V, 25 C (mean of the Liberty tables)")
lines.append("%-22s %10s %10s %10s %8s %8s" % ("arc", "ss ns", "tt ns", "ff ns", "ss/tt", "ff/tt"))
for kind, label in (("falling_edge", "clock to output"), ("setup_rising", "setup"), ("hold_rising", "hold")):
    ss, tt, ff = (liberty[corner][kind] for corner in ("ss", "tt", "ff"))
    lines.append("%-22s %10.4f %10.4f %10.4f %8.3f %8.3f" % (label, ss, tt, ff, ss / tt, ff / tt))
lines.append("")
for corner in SLOW:
    ratio, bound = bounds[corner]
    lines.append("%s R_SLOW in use %.3f, required max(1.80, 1.10 x %.3f) = %.3f" % (corner, in_use[corner], ratio, bound))
for corner in FAST:
    ratio, bound = bounds[corner]
    lines.append("%s R_FAST in use %.3f, allowed min(0.90 x %.3f, %.3f - 0.10) = %.3f" % (
        corner, in_use[corner], ratio, ratio, bound))
for failure in failures:
    lines.append("FAIL  " + failure)
lines.append("sram factors: %s" % ("fail" if failures else "pass"))
open(arguments.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
