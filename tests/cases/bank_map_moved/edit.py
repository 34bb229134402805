#!/usr/bin/env python3
# Partition DEF with one bank moved

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Move channel 1's third bank one site (0.054 um) to the right, away from its place in the GDS
pattern = re.compile(r"(-\s+g_channel\\\[1\\\]\.g_quarter\\\[2\\\]\.u_bank\.u_macro\s+fakeram7_128x64\s+\+\s+\w+\s+\(\s*)(\d+)")
text, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + 54), text, count=1)
if count != 1:
    sys.exit("edit: bank g_channel[1].g_quarter[2] not found")
print("edit: g_channel[1].g_quarter[2].u_bank.u_macro moved by 0.054 um")

with open(target, "w") as handle:
    handle.write(text)
