#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs, and their wire per layer."""

import argparse
import re
from collections import Counter, defaultdict

SEGMENT = re.compile(r'(?:ROUTED|NEW) (met\d|li1) ( \d+ )?\( (\d+) (\d+) \) \( (\S+) (\S+) \)')
VIA = re.compile(r'(?:ROUTED|NEW) (met\d|li1) \( (\d+) (\d+) \) (\w+)')


def read_nets(path):
    text = open(path).read()
    start = text.index('\nNETS ')
    nets = {}
    for match in re.finditer(r'\n    - (\S+) (.*?);', text[start:], re.S):
        nets[match.group(1)] = match.group(2)
    return nets


def wire_per_layer(body, dbu):
    length = Counter()
    vias = Counter()
    for match in SEGMENT.finditer(body):
        layer, _, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == '*' else x1
        y1 = y0 if y1 == '*' else y1
        length[layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / dbu
    for match in VIA.finditer(body):
        vias[match.group(4)] += 1
    return length, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--dbu', type=float, default=1000.0)
    arguments = parser.parse_args()
    before = read_nets(arguments.before)
    after = read_nets(arguments.after)
    kinds = defaultdict(list)
    for name, body in after.items():
        if name not in before:
            kinds['added'].append(name)
        elif before[name] != body:
            kinds['rerouted'].append(name)
    kinds['removed'] = [name for name in before if name not in after]
    print(f"nets added {len(kinds['added'])}, rerouted {len(kinds['rerouted'])}, removed {len(kinds['removed'])}")
    print(f"{'layer':6} {'nets':>6} {'before um':>11} {'after um':>11}")
    for layer in ('li1', 'met1', 'met2', 'met3', 'met4', 'met5'):
        nets = 0
        total_before = 0.0
        total_after = 0.0
        for name in kinds['added'] + kinds['rerouted'] + kinds['removed']:
            length_before = wire_per_layer(before.get(name, ''), arguments.dbu)[0][layer]
            length_after = wire_per_layer(after.get(name, ''), arguments.dbu)[0][layer]
            if length_before != length_after:
                nets += 1
            total_before += length_before
            total_after += length_after
        print(f"{layer:6} {nets:6d} {total_before:11.1f} {total_after:11.1f}")


if __name__ == '__main__':
    main()
