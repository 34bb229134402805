#!/usr/bin/env python3
# Idle register without reset

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import netlist  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
module = netlist.read([source])["pse_part"]
drivers = netlist.drivers(module, {})

# Follow idle back through its output buffers to the register
bit = "idle"
while True:
    instance, pin, _ = drivers[bit]
    if instance.cell.startswith("SDF"):
        break
    bit = instance.pins["A"][0]
print(f"edit: {instance.name} drives idle")

# Feed the register its own output, so that it keeps its unknown start value
with open(source) as handle:
    text = handle.read()
name = re.escape(instance.name)
pattern = re.compile(r"(\s\\?" + name + r"\s*\(.*?)\.D\([^)]*\)", re.S)
text, count = pattern.subn(lambda match: match.group(1) + f".D({instance.pins['QN'][0]})", text, count=1)
if count != 1:
    sys.exit("edit: register not found in the text")

with open(target, "w") as handle:
    handle.write(text)
