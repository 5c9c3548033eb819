#!/usr/bin/env python3
"""Deliberate test bugs in the top testbench, each of which must end its runs with the named error."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

# clk cycles of each watchdog at 12.12 ns, and at 10 ns
WATCHDOGS = {
    "workload": (300000, 363600),
    "case": (220000, 266640),
    "core_reset": (120000, 145440),
    "eject_flat": (160000, 193920),
    "ref_write_busy": (120000, 145440),
    "read_restart": (120000, 145440),
    "timeout": (100000, 121200),
    "queue": (60000, 72720),
    "raw,flat_seen": (40000, 48480),
}

# patch, clk period, runs and the text that each run's log must hold
FAULTS = {
    "watchdog_12ns": ("watchdog_stall", 12.12, [
        (f"+test={test}", f"watchdog: {test} did not finish within {cycles[0]} cycles")
        for test, cycles in WATCHDOGS.items()
    ] + [
        ("+test=cfg_reset", "watchdog: cfg_reset did not finish within 100000 cycles"),
        ("+test=cfg_reset +stall_power_on=2", "watchdog: cfg_reset did not finish within"),
        ("+test=cfg_reset +stall_power_on=3", "watchdog: cfg_reset did not finish within"),
    ]),
    "watchdog_10ns": ("watchdog_stall", 10.0, [
        (f"+test={test}", f"watchdog: {test} did not finish within {cycles[1]} cycles")
        for test, cycles in WATCHDOGS.items()
    ] + [
        ("+test=cfg_reset", "watchdog: cfg_reset did not finish within 121200 cycles"),
        ("+test=cfg_reset +stall_power_on=2", "watchdog: cfg_reset did not finish within"),
        ("+test=cfg_reset +stall_power_on=3", "watchdog: cfg_reset did not finish within"),
    ]),
    "watchdog_flat_seen": ("watchdog_stall", 10.0, [
        ("+test=raw,flat_seen +stall_power_on=2", "watchdog: raw,flat_seen did not finish within"),
    ]),
    "result_never_valid": ("result_never_valid", 10.0, [
        ("+test=queue", "watchdog: queue did not finish within 72720 cycles"),
    ]),
    "no_stretch": ("bench_no_stretch", 10.0, [
        ("+test=cfg_reset", "outside quarter bin"),
    ]),
    "late_writes": ("bench_late_writes", 10.0, [
        ("+test=ref_write_busy", "write, performed: cycle"),
    ]),
    "late_status": ("bench_late_status", 10.0, [
        ("+test=timeout", "STATUS read before the timeout performed at cycle"),
    ]),
}

SOURCES = ["design.json", "rtl", "tb", "macro", "tests", "signoff", "doc/interface.rst", "model"]

parser = argparse.ArgumentParser()
parser.add_argument("build", help="folder for the patched copies and their runs")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--bad", action="store_true", help="run the watchdog set at 10 ns without its patch")
parser.add_argument("--only", action="append", default=[], help="a name of FAULTS")
arguments = parser.parse_args()

root = pathlib.Path.cwd()
build = pathlib.Path(arguments.build).resolve()
names = arguments.only or list(FAULTS)
if arguments.bad:
    names = ["watchdog_10ns"]

# patched copies
processes = {}
for name in names:
    patch, period, runs = FAULTS[name]
    copy = build / name
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for source in SOURCES:
        if (root / source).is_dir():
            shutil.copytree(root / source, copy / source)
        else:
            (copy / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(root / source, copy / source)
    if not arguments.bad:
        subprocess.run(["patch", "-s", "-p1", "-i", str(root / "tests/cases/faults" / f"{patch}.patch")],
                       cwd=copy, check=True)

    design = json.load(open(copy / "design.json"))
    design["bench"]["plusargs"] = [run for run, _ in runs]
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = period
            clock["target_ns"] = period
    with open(copy / "fault_design.json", "w") as out:
        json.dump(design, out, indent=2)

    command = ["signoff", "run", "signoff/read_until_filter_bench.toml", "-D", "design=fault_design.json",
               "--only", "design,bench", "-j", str(arguments.jobs), "--out", str(copy / "run")]
    processes[name] = subprocess.Popen(command, cwd=copy, stdout=open(copy / "signoff.log", "w"),
                                       stderr=subprocess.STDOUT)

# each run's log against its text
failures = 0
for name, process in processes.items():
    process.wait()
    patch, period, runs = FAULTS[name]
    for run, text in runs:
        log_name = "run." + run.replace("+", "").replace(" ", ",") + ".log"
        log = build / name / "run" / "bench" / log_name
        if not log.exists():
            print(f"{name}: {run} left no log {log_name}")
            failures += 1
            continue
        lines = [line for line in open(log, errors="replace") if text in line]
        if not lines or not any("BENCH FAIL" in line for line in open(log, errors="replace")):
            print(f"{name}: {run} at {period} ns does not fail with '{text}'")
            failures += 1
        else:
            print(f"{name}: {run} at {period} ns: {lines[0].strip()}")

sys.exit(1 if failures else 0)
