#!/usr/bin/env python3
# Scan enable tied low on one flop

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Tie the scan enable of the 3000th scan flop, so that its chain captures data there
flops = list(re.finditer(r"\n\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 3000:
    sys.exit(f"edit: only {len(flops)} scan flops")
flop = flops[2999]
pins = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2), count=1)
text = text[:flop.start(2)] + pins + text[flop.end(2):]
print(f"edit: scan enable of {flop.group(1)} tied low")

with open(target, "w") as handle:
    handle.write(text)
