#!/usr/bin/env python3
"""Five worst paths of each timing report, as one short table.

With --edges each path also shows its launch and capture clock arrival and
how much of its data delay comes from rising and from falling outputs.
"""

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
        found.append((float(slack.group(1)), group.group(1), float(arrival.group(1)), start.group(1), end.group(1),
                      edges(block, start.group(1))))
    return found


ARC = re.compile(r"^\s*(?:\d+\s+)?(?:-?[0-9.]+\s+){0,2}(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)")


def edges(block, start):
    """Launch clock, capture clock, rising and falling data delay of one path."""
    launch = capture = None
    rising = falling = 0.0
    data = False
    arrival_side = True
    period_seen = 0
    for line in block.splitlines():
        if "data arrival time" in line:
            arrival_side = False
            continue
        if re.search(r"clock \S+ \((?:rise|fall) edge\)", line):
            period_seen += 1
            edge_time = float(line.split()[1]) if period_seen == 2 else 0.0
            continue
        if "clock network delay" in line and not arrival_side and capture is None:
            capture = float(line.split()[1]) - edge_time
            continue
        if "input external delay" in line:
            data = True
            launch = launch if launch is not None else 0.0
            continue
        found = ARC.match(line)
        if not found:
            continue
        delay, time, edge, pin = float(found.group(1)), float(found.group(2)), found.group(3), found.group(4)
        if arrival_side:
            if not data:
                if pin.startswith(start + "/"):
                    launch = time
                    data = True
                continue
            if edge == "^":
                rising += delay
            else:
                falling += delay
        elif capture is None and pin.endswith(("/CLK", "/clk", "/clk0", "/clk1", "/GATE")):
            capture = time - edge_time
    return launch, capture, rising, falling


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--edges", action="store_true")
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
    if not arguments.edges:
        print(f"{'slack':>8}  {'group':<12} {'arrival':>8}  startpoint -> endpoint")
        for slack, group, arrival, start, end, _ in rows[:arguments.count]:
            print(f"{slack:8.3f}  {group:<12} {arrival:8.3f}  {start} -> {end}")
        print()
        return
    print(f"{'slack':>8}  {'group':<12} {'launch':>7} {'capture':>7} {'data':>6} {'rising':>6}  startpoint -> endpoint")
    for slack, group, arrival, start, end, split in rows[:arguments.count]:
        launch, capture, rising, falling = split
        if rising + falling == 0:
            sys.exit(f"no data arc found on the path from {start}")
        # A path bounded with its clock latency ignored shows no clock arrival
        clocks = " ".join("      -" if value is None else f"{value:7.3f}" for value in (launch, capture))
        print(f"{slack:8.3f}  {group:<12} {clocks} {rising + falling:6.3f} {rising / (rising + falling):6.0%}  {start} -> {end}")
    print()


if __name__ == "__main__":
    main()
