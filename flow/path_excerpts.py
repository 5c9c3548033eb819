#!/usr/bin/env python3
"""Five worst paths of each timing report, as one short table."""

import argparse
import re
import sys


def paths(text):
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        arrival = re.search(r"^\s*(-?[0-9.]+)\s+data arrival time", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not start:
            continue
        if not (end and group and arrival and slack):
            sys.exit(f"path from {start.group(1)} not understood")
        found.append((float(slack.group(1)), group.group(1), float(arrival.group(1)), start.group(1), end.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("report")
    arguments = parser.parse_args()
    try:
        text = open(arguments.report).read()
    except OSError as error:
        sys.exit(f"cannot read {arguments.report}: {error}")
    rows = sorted(paths(text))
    if not rows:
        sys.exit(f"no path in {arguments.report}")
    print(arguments.title)
    print(f"{'slack':>8}  {'group':<12} {'arrival':>8}  startpoint -> endpoint")
    for slack, group, arrival, start, end in rows[:arguments.count]:
        print(f"{slack:8.3f}  {group:<12} {arrival:8.3f}  {start} -> {end}")
    print()


if __name__ == "__main__":
    main()
