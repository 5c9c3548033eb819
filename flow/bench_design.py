#!/usr/bin/env python3
"""Design description without the named bench runs, for coverage and mutants over the rest."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("output")
parser.add_argument("--drop", action="append", required=True, help="plusargs of a run to leave out")
arguments = parser.parse_args()

design = json.load(open(arguments.design))
runs = design["bench"]["plusargs"]
missing = [run for run in arguments.drop if run not in runs]
if missing:
    raise SystemExit(f"bench_design: no run {missing} in {arguments.design}")
design["bench"]["plusargs"] = [run for run in runs if run not in arguments.drop]
with open(arguments.output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
