#!/usr/bin/env python3
"""Every flop that drives an SRAM's address, data or mask pin has no reset.

An asynchronous reset asserted near a clock edge would otherwise change an
address under an active write. The same holds for the pins of a macro that
samples them at every edge and for output ports whose bits only matter with
a valid flag, which are named with --pins and --ports. The flops are found by
tracing each pin's net back through buffers and inverters in the flat netlist.
"""
import argparse
import re
import sys

SRAM_PREFIX = "sky130_sram_"
CHECKED_PINS = ("addr0", "addr1", "din0", "wmask0")
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal)\w*_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__\w*df\w*_\d+$")
RESET_PINS = ("RESET_B", "SET_B")


def parse(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    cells = []
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [item.strip() for item in net[1:-1].split(",") if item.strip()]
            else:
                pins[pin] = [net]
        cells.append((master, name, pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--require-flops", action="store_true",
                        help="every pin that is not tied must come straight from a flop")
    parser.add_argument("--pins", action="append", default=[], metavar="MASTER:PIN",
                        help="also check this pin of every instance of MASTER, each bit from a flop")
    parser.add_argument("--ports", action="append", default=[], metavar="PORT",
                        help="also check this output port, each bit from a flop")
    parser.add_argument("--bad", action="store_true",
                        help="give one traced flop a reset pin, to see the check fail")
    arguments = parser.parse_args()

    cells = parse(arguments.netlist)
    if not cells:
        sys.exit("sram_pin_resets: no cells read from %s" % arguments.netlist)

    drivers = {}
    for master, name, pins in cells:
        for pin in ("X", "Y", "Q", "Q_N"):
            for net in pins.get(pin, []):
                drivers[net] = (master, name, pins)

    srams = [cell for cell in cells if cell[0].startswith(SRAM_PREFIX)]
    if not srams:
        sys.exit("sram_pin_resets: no SRAM in %s" % arguments.netlist)

    # (label, nets with the most significant bit first, every bit from a flop,
    # every bit driven by a cell)
    targets = []
    for master, name, pins in srams:
        for pin in CHECKED_PINS:
            nets = pins.get(pin)
            if nets is None:
                sys.exit("sram_pin_resets: %s has no pin %s" % (name, pin))
            targets.append(("%s/%s" % (name, pin), nets, arguments.require_flops, False))
    for item in arguments.pins:
        master_name, _, pin = item.partition(":")
        instances = [cell for cell in cells if cell[0] == master_name]
        if not instances or not pin:
            sys.exit("sram_pin_resets: no instance of %s for --pins %s" % (master_name, item))
        for master, name, pins in instances:
            nets = pins.get(pin)
            if nets is None:
                sys.exit("sram_pin_resets: %s has no pin %s" % (name, pin))
            targets.append(("%s/%s" % (name, pin), nets, True, True))
    text = open(arguments.netlist).read()
    for port in arguments.ports:
        declaration = re.search(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?%s\s*;" % re.escape(port), text, re.M)
        if declaration is None:
            sys.exit("sram_pin_resets: no output port %s" % port)
        if declaration.group(1) is None:
            nets = [port]
        else:
            high, low = int(declaration.group(1)), int(declaration.group(2))
            nets = ["%s[%d]" % (port, bit) for bit in range(high, low - 1, -1)]
        targets.append((port, nets, True, True))

    faults = []
    traced = 0
    planted = False
    for label, nets, require_flops, strict in targets:
        for position, net in enumerate(nets):
            bit = len(nets) - 1 - position
            source = drivers.get(net)
            while source is not None and PASS_THROUGH.match(source[0]):
                source = drivers.get(source[2]["A"][0])
            if source is None or source[0].startswith("sky130_fd_sc_hd__conb"):
                if strict:
                    faults.append("%s bit %d has no driving cell" % (label, bit))
                continue
            if not FLOP.match(source[0]):
                if require_flops:
                    faults.append("%s bit %d from logic %s (%s)" % (label, bit, source[1], source[0]))
                continue
            traced += 1
            has_reset = any(reset in source[2] for reset in RESET_PINS)
            if arguments.bad and not planted:
                has_reset = True
                planted = True
            if has_reset:
                faults.append("%s bit %d from %s (%s)" % (label, bit, source[1], source[0]))

    print("sram_pin_resets: %d SRAMs and %d other pins or ports, %d bits traced to flops"
          % (len(srams), len(targets) - len(srams) * len(CHECKED_PINS), traced))
    if traced == 0:
        sys.exit("sram_pin_resets: no pin traced to a flop")
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        sys.exit(1)
    print("pass  no flop with a reset drives a checked SRAM pin, macro pin or port")


if __name__ == "__main__":
    main()
