#!/usr/bin/env python3
# Partition netlist with one bank renamed

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Rename channel 2's last bank, so that the RTL's name is missing and a bank is left unmapped
pattern = re.compile(r"(fakeram7_128x64\s+\\g_channel\[2\]\.g_quarter\[3\]\.u_bank\.)u_macro(\s)")
text, count = pattern.subn(r"\1u_spare\2", text, count=1)
if count != 1:
    sys.exit("edit: bank g_channel[2].g_quarter[3] not found")
print("edit: g_channel[2].g_quarter[3].u_bank.u_macro renamed to g_channel[2].g_quarter[3].u_bank.u_spare")

with open(target, "w") as handle:
    handle.write(text)
