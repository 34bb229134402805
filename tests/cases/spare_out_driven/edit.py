#!/usr/bin/env python3
# Partition whose spare outputs follow its spare inputs

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Drive spare_out from spare_in instead of tying it low
text, count = re.subn(r"assign\s+spare_out\s*=\s*'0\s*;", "assign spare_out = spare_in;", text)
if count != 1:
    sys.exit(f"edit: no tie-off of spare_out in {source}")
print(f"edit: spare_out driven from spare_in in {target}")

with open(target, "w") as handle:
    handle.write(text)
