#!/usr/bin/env python3
# Hub whose credits_home ignores the parser's send

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Drop the send term, so that credits_home can rise in the cycle after a marker leaves
text, count = re.subn(r"credits_home <= send_valid == 4'd0 && ", "credits_home <= ", text)
if count != 1:
    sys.exit(f"edit: no send term in credits_home in {source}")
print(f"edit: credits_home without the send term in {target}")

with open(target, "w") as handle:
    handle.write(text)
