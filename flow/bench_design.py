#!/usr/bin/env python3
"""Design description for bench-only runs: another clk period, runs left out, plusargs added."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("output")
parser.add_argument("--period", type=float, help="clk period in ns")
parser.add_argument("--cfg-period", type=float, help="cfg_clk period in ns, also given to every run")
parser.add_argument("--drop", action="append", default=[], help="plusargs of a run to leave out")
parser.add_argument("--keep", action="append", default=[], help="plusargs of a run to keep, leaving out the rest")
parser.add_argument("--plusarg", action="append", default=[], help="added to every run")
arguments = parser.parse_args()

design = json.load(open(arguments.design))
runs = design["bench"]["plusargs"]
missing = [run for run in arguments.drop + arguments.keep if run not in runs]
if missing:
    raise SystemExit(f"bench_design: no run {missing} in {arguments.design}")
runs = [run for run in runs if run not in arguments.drop and (not arguments.keep or run in arguments.keep)]
if arguments.cfg_period is not None:
    arguments.plusarg.append(f"+cfg_period_ns={arguments.cfg_period:g}")
design["bench"]["plusargs"] = [" ".join([run] + arguments.plusarg) for run in runs]


def set_period(port, period):
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"bench_design: no single {port} in {arguments.design}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period


if arguments.period is not None:
    set_period("clk", arguments.period)
if arguments.cfg_period is not None:
    set_period("cfg_clk", arguments.cfg_period)

with open(arguments.output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
