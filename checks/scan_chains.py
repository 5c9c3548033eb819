#!/usr/bin/env python3
"""Trace the scan chains of a placed or routed netlist and write their lengths."""

import argparse
import os
import re
import sys

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv|clkinvlp)_\d+$")
TOKEN = re.compile(r"\\\S+|\d+'[bdh][0-9a-fA-FxXzZ]+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+|[(){},.;:\[\]]")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}

    def add_instance(self, cell, name, pins):
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((name, pin))


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, modules):
    text = re.sub(r"//.*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "module":
            module = modules.setdefault(tokens[1], Module(tokens[1]))
        elif tokens[0] in ("input", "output", "inout"):
            if tokens[1] == "[":
                width = abs(int(tokens[2]) - int(tokens[4])) + 1
                names = tokens[6:]
            else:
                width = 1
                names = tokens[1:]
            for name in names:
                if name != ",":
                    module.widths[net_name(name)] = width
        elif tokens[0] == "assign" and len(tokens) == 3:
            module.aliases.setdefault(net_name(tokens[2]), []).append(net_name(tokens[1]))
        elif tokens[0] == "assign":
            sys.exit(f"{path}: assign statements other than one net to another are not handled ({' '.join(tokens)})")
        elif len(tokens) > 3 and tokens[2] == "(" and tokens[3] == ".":
            module.add_instance(tokens[0], net_name(tokens[1]), read_pins(tokens[3:]))


# Pins of one instance, each bit by name: bus connections are split MSB first
def read_pins(tokens):
    pins = {}
    position = 0
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        depth = 0
        nets = []
        position += 2
        while True:
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token not in "{},":
                nets.append(net_name(token))
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    return pins


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.visited = {}

    # Flops, and the number of inversions, from an input port's net to an output port
    def chain(self, module, start, members=None):
        flops = 0
        inverted = 0
        net = start
        seen = set()
        while True:
            kind, where, net, flip = self.next_scan_sink(module, net)
            inverted ^= flip
            if kind == "port":
                return where, flops, inverted
            if where in seen:
                raise ValueError(f"{module.name}: chain from {start} loops at {where}")
            seen.add(where)
            self.visited.setdefault(module.name, set()).add(where)
            cell, pins = module.instances[where]
            if kind == "block":
                port, inner, inner_inverted = self.chain(self.modules[cell], net)
                flops += inner
                inverted ^= inner_inverted
                net = pins[port]
            else:
                flops += 1
                if members is not None:
                    members.append(where)
                net = pins.get("Q") or pins.get("Q_N")
                inverted ^= "Q" not in pins

    # Scan flops of the design that no chain passes, by module, and the number
    # of spare flops that stay out of the chains with their scan pins tied
    # (an ECO may stitch one in)
    def unstitched(self, top):
        missing = []
        spares = 0
        modules = [top]
        for module in modules:
            for name, (cell, pins) in sorted(module.instances.items()):
                if cell in self.modules and self.modules[cell] not in modules:
                    modules.append(self.modules[cell])
                if "SCD" not in pins:
                    continue
                if name in self.visited.get(module.name, set()):
                    continue
                if name.startswith("spare_"):
                    spares += 1
                else:
                    missing.append(f"{module.name}/{name}")
        return missing, spares

    # Follow buffers and inverters from a net to the one scan input, block scan
    # input or output port that it feeds
    def next_scan_sink(self, module, net):
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, flip = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current != net and current.startswith("scan_out[") and "scan_out" in module.widths:
                found.append(("port", current, None, flip))
            for alias in module.aliases.get(current, []):
                frontier.append((alias, flip))
            for instance, pin in module.loads.get(current, []):
                cell, pins = module.instances[instance]
                if pin == "SCD":
                    found.append(("flop", instance, None, flip))
                elif cell in self.modules and pin.startswith("scan_in"):
                    found.append(("block", instance, pin, flip))
                elif BUFFER.search(cell) and pin == "A" and "X" in pins:
                    frontier.append((pins["X"], flip))
                elif INVERTER.search(cell) and pin == "A" and "Y" in pins:
                    frontier.append((pins["Y"], flip ^ 1))
        if len(found) != 1:
            names = ", ".join(item[1] for item in found) or "nothing"
            raise ValueError(f"{module.name}: net {net} reaches {names}, not exactly one scan input")
        return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", metavar="NETLIST", help="also write a copy of the first netlist with one flop's scan enable cut")
    parser.add_argument("--unstitched", metavar="NETLIST", help="also write a copy of the first netlist with one flop taken out of its chain")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        if not os.path.isfile(path):
            sys.exit(f"cannot read {path}")
        read_netlist(path, modules)
    if arguments.top not in modules:
        sys.exit(f"module {arguments.top} not found")
    top = modules[arguments.top]
    tracer = Tracer(modules)

    rows = []
    first_chain = []
    for chain in range(top.widths.get("scan_in", 0)):
        try:
            end, flops, inverted = tracer.chain(top, f"scan_in[{chain}]", first_chain if chain == 0 else None)
        except (ValueError, KeyError) as error:
            sys.exit(f"chain {chain}: {error}")
        if end != f"scan_out[{chain}]":
            sys.exit(f"chain {chain}: ends at {end}")
        rows.append((chain, flops, inverted))
        print(f"chain {chain}: {flops} flops{', inverted' if inverted else ''}")
    if not rows or any(flops == 0 for _, flops, _ in rows):
        sys.exit("no scan chain, or an empty one")
    missing, spares = tracer.unstitched(top)
    print(f"spare flops left out: {spares}")
    if missing:
        sys.exit(f"scan flops on no chain: {len(missing)} ({', '.join(missing[:5])})")

    # One line a chain, read by the testbench: index, length, inversion
    with open(arguments.out, "w") as out:
        for row in rows:
            out.write("%d %d %d\n" % row)

    if arguments.bad:
        write_bad_copy(arguments.netlists[0], arguments.bad, first_chain[len(first_chain) // 2])
    if arguments.unstitched:
        middle = len(first_chain) // 2
        write_unstitched_copy(arguments.netlists[0], arguments.unstitched, first_chain[middle], first_chain[middle + 1])


# Place of one pin's connection in the text of an instance, as a match
def find_pin(text, flop, pin):
    name = re.escape("\\" + flop + " ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\b"
    instance = re.search(r"\s" + name + r"\s*\(", text)
    connection = re.compile(r"\." + pin + r"\(([^)]*)\)").search(text, instance.end()) if instance else None
    if connection is None or ";" in text[instance.end():connection.start()]:
        sys.exit(f"cannot find pin {pin} of {flop}")
    return connection


# The flop in the middle of chain 0 gets its scan enable tied low, so it
# captures functional data in shift while the trace still finds it in place.
def write_bad_copy(path, out_path, flop):
    text = open(path).read()
    enable = find_pin(text, flop, "SCE")
    with open(out_path, "w") as out:
        out.write(text[:enable.start()] + ".SCE(1'b0)" + text[enable.end():])
    print(f"bad copy: {flop} has its scan enable tied low, in {out_path}")


# The flop in the middle of chain 0 has its scan input tied low, and the next
# flop takes the scan data in its place, so the chain holds together without it.
def write_unstitched_copy(path, out_path, flop, next_flop):
    text = open(path).read()
    scan_input = find_pin(text, flop, "SCD")
    text = text[:scan_input.start()] + ".SCD(1'b0)" + text[scan_input.end():]
    next_input = find_pin(text, next_flop, "SCD")
    text = text[:next_input.start()] + f".SCD({scan_input.group(1)})" + text[next_input.end():]
    with open(out_path, "w") as out:
        out.write(text)
    print(f"unstitched copy: {flop} is on no chain, in {out_path}")


if __name__ == "__main__":
    main()
