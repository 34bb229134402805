#!/usr/bin/env python3
# One spare input on the ground rail instead of its tie

import re
import sys

source_def, target_def, source_netlist, target_netlist = sys.argv[1:5]
with open(source_def) as handle:
    text = handle.read()

# Take the first NAND2x1 input off its tie net
nets = re.search(r"^NETS\s+\d+\s*;\s*$", text, re.M)
found = re.search(r"\(\s*(spare_(\d+)_NAND2x1_0)\s+A\s*\)", text[nets.end():])
if not found:
    sys.exit(f"edit: no spare NAND2x1 in {source_def}")
cell = found.group(1)
start, end = nets.end() + found.start(), nets.end() + found.end()
text = text[:start] + text[end:]
print(f"edit: {cell} A taken off its tie net")

# Put it on VSS among the special nets, as the router writes a signal pin on a rail
rail = re.search(r"^SPECIALNETS\s+\d+\s*;\s*$.*?^(\s*-\s+VSS\s)", text, re.M | re.S)
if not rail:
    sys.exit(f"edit: no special net VSS in {source_def}")
text = text[:rail.end(1)] + f"( {cell} A ) " + text[rail.end(1):]
with open(target_def, "w") as handle:
    handle.write(text)
print(f"edit: {cell} A on VSS in {target_def}")

# Tie the same input low in the netlist
with open(source_netlist) as handle:
    text = handle.read()
pattern = re.compile(rf"(\s{cell}\s*\(.*?)\.A\([^)]*\)", re.S)
text, count = pattern.subn(lambda match: match.group(1) + ".A(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"edit: no {cell} in {source_netlist}")
with open(target_netlist, "w") as handle:
    handle.write(text)
print(f"edit: {cell} A tied low in {target_netlist}")
