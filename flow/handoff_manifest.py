#!/usr/bin/env python3
"""Write MANIFEST in the hand-off folder: each file, its sha256 and what made it."""

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

LEVELS = {"pe_cluster": "cluster", "read_until_filter": "top"}
CORNER = r"(ss_100C_1v60|ss_n40C_1v60|tt_025C_1v80|ff_n40C_1v95|ff_100C_1v95)"
MODE = r"(func|shift)"

# (pattern of the path in the folder, what made the file); LEVEL and SHORT
# stand for the level's name and its make suffix.
PRODUCERS = [
    (r"LEVEL/LEVEL\.gds", "make route-SHORT: GDS merge (flow/gds_merge.py) of the final DEF"),
    (r"LEVEL/LEVEL\.v", "make route-SHORT: final stage (flow/LEVEL/final.tcl)"),
    (r"LEVEL/LEVEL\.lef", "make SHORT-views: views stage (flow/LEVEL/views.tcl), ss_100C_1v60 session"),
    (rf"LEVEL/LEVEL_{CORNER}\.lib", "make SHORT-views: views stage (flow/LEVEL/views.tcl), {0} session"),
    (rf"LEVEL/LEVEL_{CORNER}\.spef", "make SHORT-views: views stage (flow/LEVEL/views.tcl), {0} extraction"),
    (rf"LEVEL/LEVEL_{MODE}_{CORNER}\.sdc", "make handoff: flow/handoff_sdc.tcl, mode {0} at {1}"),
    (r"read_until_filter/(readout_macro[\w.]*)", "committed macro/{0}, written by macro/gen_readout_views.py"),
    (r"flat_timing/([\w.]+)", "make check-flat-timing: checks/flat_timing.tcl ({0})"),
    (rf"logs/(LEVEL)_{MODE}_{CORNER}\.log", "make handoff: log of flow/handoff_sdc.tcl"),
]


def producer(path):
    for level, short in LEVELS.items():
        for pattern, made_by in PRODUCERS:
            match = re.fullmatch(pattern.replace("LEVEL", level), path)
            if match:
                return made_by.replace("LEVEL", level).replace("SHORT", short).format(*match.groups())
    return None


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()

    files = sorted(path for path in arguments.folder.rglob("*") if path.is_file() and path.name != "MANIFEST")
    if not files:
        sys.exit(f"handoff manifest: {arguments.folder} holds no files")

    rows = []
    unknown = []
    for path in files:
        name = path.relative_to(arguments.folder).as_posix()
        made_by = producer(name)
        if made_by is None:
            unknown.append(name)
        rows.append((name, sha256(path), made_by))
    if unknown:
        sys.exit("handoff manifest: no producer known for " + ", ".join(unknown))

    width = max(len(name) for name, _, _ in rows)
    lines = [
        "# Texoma-RUF hand-off: file, sha256 and the make target and stage that wrote it",
        f"# commit {commit()}",
        "",
    ]
    lines += [f"{name:<{width}}  {digest}  {made_by}" for name, digest, made_by in rows]
    (arguments.folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(rows)} files in {arguments.folder / 'MANIFEST'}")


if __name__ == "__main__":
    main()
