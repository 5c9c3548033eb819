#!/usr/bin/env python3
"""The power that a top configuration gives a hardened block is that of the block's own recorded run.

A top configuration takes the block's run named after it, with the top's name
replaced by the block's (read_until_filter_operating_point takes
pe_cluster_operating_point). The figure typed must be the run's power_mw
rounded to three decimals, so it may differ from it by at most 0.0005 mW.
"""
import argparse
import csv
import math
import os
import sys
import tomllib

TOLERANCE_MW = 0.0005


def load(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"cluster power FAIL: {path}: {error}")


def includes(settings):
    named = settings.get("include", [])
    return [named] if isinstance(named, str) else list(named)


# Entries of [power] macro_mw in a file and the files it includes, with the file that types each
def typed_power(path, seen=()):
    if path in seen:
        raise SystemExit(f"cluster power FAIL: {path} includes itself")
    settings = load(path)
    entries = {}
    for included in includes(settings):
        entries.update(typed_power(included, seen + (path,)))
    table = settings.get("power", {}).get("macro_mw", {})
    if not isinstance(table, dict):
        raise SystemExit(f"cluster power FAIL: {path}: power.macro_mw is not a table")
    for block, value in table.items():
        entries[block] = (value, path)
    return entries


def read_runs(path):
    figures = {}
    try:
        with open(path, newline="") as source:
            rows = list(csv.reader(source))
    except OSError as error:
        raise SystemExit(f"cluster power FAIL: {error}")
    if not rows or rows[0] != ["name", "figure", "value"]:
        raise SystemExit(f"cluster power FAIL: {path}: the header is not name,figure,value")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3:
            raise SystemExit(f"cluster power FAIL: {path} line {number}: {len(row)} fields")
        key = (row[0], row[1])
        if key in figures:
            raise SystemExit(f"cluster power FAIL: {path} line {number}: {row[0]} {row[1]} recorded twice")
        figures[key] = (row[2], number)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="the table of recorded runs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", required=True, help="a hardened block with runs of its own")
    parser.add_argument("configurations", nargs="+", help="top configurations, each a run of its own")
    arguments = parser.parse_args()

    figures = read_runs(arguments.runs)

    failures = []
    for path in arguments.configurations:
        settings = load(path)
        name = settings.get("name", os.path.splitext(os.path.basename(path))[0])
        if not name.startswith(arguments.top):
            failures.append(f"{path}: configuration {name} is not named after {arguments.top}")
            continue
        variant = name[len(arguments.top):]

        # An ECO configuration, which has a [frozen] table, changes the top
        # alone and keeps the cluster as released, so
        # read_until_filter_eco_operating_point takes pe_cluster_operating_point.
        if "frozen" in settings and variant.startswith("_eco"):
            variant = variant[len("_eco"):]

        entries = typed_power(path)
        for block in arguments.block:
            run = block + variant
            if block not in entries:
                failures.append(f"{name}: no power.macro_mw.{block}")
                continue
            typed, source = entries[block]
            if isinstance(typed, bool) or not isinstance(typed, (int, float)):
                failures.append(f"{name}: power.macro_mw.{block} in {source} is not a number")
                continue
            if (run, "power_mw") not in figures:
                failures.append(f"{name}: {arguments.runs} has no power_mw of run {run}")
                continue
            text, line = figures[(run, "power_mw")]
            try:
                recorded = float(text)
            except ValueError:
                recorded = math.nan
            if not math.isfinite(recorded):
                failures.append(f"{name}: power_mw of run {run} ({arguments.runs} line {line}) is '{text}'")
                continue
            verdict = "pass" if abs(typed - recorded) <= TOLERANCE_MW + 1e-9 else "differs from the run"
            print(f"{name}: {block} {typed} mW in {source}, run {run} {recorded} mW: {verdict}")
            if verdict != "pass":
                failures.append(f"{name}: {block} {typed} mW differs from run {run} by {typed - recorded:+.4f} mW")

    if failures:
        for failure in failures:
            print(f"cluster power FAIL: {failure}")
        sys.exit(1)
    print(f"cluster power: pass ({len(arguments.configurations)} configurations, within {TOLERANCE_MW} mW of the runs)")


if __name__ == "__main__":
    main()
