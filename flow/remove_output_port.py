#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires (scan outputs that the RTL lacks)."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_output_port.py IN.v OUT.v PORT [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        header = re.compile(r",\s*\b%s\b(?=\s*[,)])" % re.escape(port))
        text, count = header.subn("", text, count=1)
        declaration = re.compile(r"^(\s*)output(\s+(\[[^]]+\]\s*)?\b%s\s*;)" % re.escape(port), re.M)
        text, declared = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1 or declared != 1:
            sys.exit("remove_output_port.py: port %s not found in %s" % (port, source))
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
