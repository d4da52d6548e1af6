#!/usr/bin/env python3
# ==============================================================================
# equiv_netlist.py
# Placed netlist without its scan outputs, for eqcheck
# ==============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

# The scan outputs carry the chains, which the RTL ties low, so they leave the
# port list and stay as plain wires.
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("equiv_netlist: no output declaration of scan_out")

with open(target, "w") as file:
    file.write(text)
