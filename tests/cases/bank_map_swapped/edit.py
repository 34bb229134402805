#!/usr/bin/env python3
# Bank map with two rows swapped

import csv
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source, newline="") as handle:
    reader = csv.DictReader(handle)
    columns = reader.fieldnames
    rows = list(reader)

# Swap the banks of depths 128 to 255 and 256 to 383 of channel 6
picked = [row for row in rows if row["role"] == "depth bank" and row["channel"] == "6" and row["quarter"] in ("1", "2")]
if len(picked) != 2:
    sys.exit(f"edit: expected two rows of channel 6, found {len(picked)}")
first, second = picked
print(f"edit: {first['instance']} and {second['instance']} swapped")
for column in ("instance", "x_um", "y_um", "orientation"):
    first[column], second[column] = second[column], first[column]

with open(target, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
