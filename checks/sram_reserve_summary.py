#!/usr/bin/env python3
"""Worst SRAM path of each macro kind and pin group, from the tables of checks/sram_reserve.tcl."""
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tables", required=True, help="folder with LEVEL_MODE_CORNER.txt tables")
parser.add_argument("--factors", required=True, help="factors.txt of make check-sram-factors")
parser.add_argument("--corners", required=True, nargs="+", help="every ss and ff corner of the sessions")
parser.add_argument("--commit", required=True)
arguments = parser.parse_args()

KINDS = (("event store", "u_event_store"), ("spill", "u_spill"), ("reference bank", "u_reference_bank"))
GROUPS = ("dout0", "dout1", "addr0", "addr1", "din0", "wmask0", "csb0", "csb1", "web0")
SESSIONS = [(level, mode, corner) for level in ("pe_cluster", "read_until_filter", "flat")
            for mode in ("func", "shift") for corner in arguments.corners]


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


lines = ["# Written by checks/sram_reserve_summary.py (make sram-reserve-summary) at commit %s" % arguments.commit,
         "# from make check-sram-factors and make check-sram-reserve on the sign-off parasitics", ""]

# Each corner's own factor, as check-sram-factors held it
factors = [line for line in open(arguments.factors).read().splitlines() if not line.startswith("#")]
in_use = {}
for line in factors:
    match = re.match(r"(\S+) (R_SLOW|R_FAST) in use ([0-9.]+),", line)
    if match:
        in_use[match.group(1)] = (match.group(2), float(match.group(3)))
for corner in arguments.corners:
    kind = {"ss": "R_SLOW", "ff": "R_FAST"}.get(corner[:2])
    if not kind or in_use.get(corner, (None,))[0] != kind:
        sys.exit("FAIL  %s: no %s for %s" % (arguments.factors, kind or "factor", corner))
lines += factors
lines.append("")
lines.append("Worst path of each macro kind and pin group, slack in ns at the sign-off derate and at the")
lines.append("reserve, and the factor at which it would reach zero (setup at each ss corner, hold at each")
lines.append("ff corner); then the largest read data hold that a capture needs, and the narrowest clock")
lines.append("pin's slack")
for level, mode, corner in SESSIONS:
    path = os.path.join(arguments.tables, "%s_%s_%s.txt" % (level, mode, corner))
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("FAIL  %s" % error)
    header = text.splitlines()[0]
    found = re.search(r"R_SLOW ([0-9.]+), R_FAST ([0-9.]+)", header)
    if not found:
        sys.exit("FAIL  %s: header not understood" % path)
    kind, factor = in_use[corner]
    if abs(float(found.group(1 if kind == "R_SLOW" else 2)) - factor) > 1e-9:
        sys.exit("FAIL  %s: %s differs from the %.3f of %s" % (path, kind, factor, arguments.factors))
    side = "setup" if corner.startswith("ss") else "hold"
    lines.append("")
    lines.append("%s, %s, %s %s (%s)" % (level, mode, side, corner, header.split(", ", 4)[-1].split(", slack")[0]))
    body = text.split("\n# Read data hold")[0]
    rows = [line.split() for line in body.splitlines()[2:] if line.strip()]
    if "\n# Read data hold" not in text or "\n# Clock pins" not in text:
        sys.exit("FAIL  %s: no read data hold or clock pin section" % path)
    holds = [line.split() for line in text.split("\n# Read data hold")[1].split("\n# Clock pins")[0].splitlines()[1:]
             if line.strip()]
    clocks = [line.split() for line in text.split("\n# Clock pins")[1].splitlines()[1:] if line.strip()]
    for kind, pattern in KINDS:
        for group in GROUPS:
            chosen = [row for row in rows if pattern in row[0] and row[1] == group and row[2] == side]
            if not chosen:
                continue
            timed = [row for row in chosen if number(row[4]) is not None]
            if not timed:
                lines.append("  %-15s %-7s %s" % (kind, group, chosen[0][3]))
                continue
            worst = min(timed, key=lambda row: number(row[4]))
            lines.append("  %-15s %-7s %9.3f %9.3f %7s" % (kind, group, number(worst[3]), number(worst[4]), worst[5]))
        kind_holds = [row for row in holds if pattern in row[0]]
        if kind_holds:
            worst = max(kind_holds, key=lambda row: float(row[2]))
            lines.append("  %-15s %-7s %9.3f  read data hold needed after the next read clock edge"
                         % (kind, worst[1], float(worst[2])))
        kind_clocks = [row for row in clocks if pattern in row[0]]
        if kind_clocks:
            worst = min(kind_clocks, key=lambda row: float(row[4]))
            lines.append("  %-15s %-7s %9.3f %9.3f  pulse width slack; period %.3f %.3f" % (
                kind, worst[1], float(worst[3]), float(worst[4]), float(worst[5]), float(worst[6])))
print("\n".join(lines))
