#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of one net, for the flat timing check's bad run."""

import re
import sys

net, source, target = sys.argv[1:4]
text = open(source).read()
mapped = re.search(r"^\*(\d+) " + re.escape(net) + r"$", text, re.M)
key = "*" + mapped.group(1) if mapped else net
section = re.compile(r"^\*D_NET " + re.escape(key) + r" .*?^\*END\n", re.M | re.S)
spoiled, count = section.subn("", text)
if count != 1:
    sys.exit(f"{net}: {count} sections in {source}")
open(target, "w").write(spoiled)
print(f"{target}: {source} without the parasitics of {net}")
