#!/usr/bin/env python3
"""Print the source list of a level for a simulator: RTL, macro models, bench."""
import json
import sys

MODELS = [
    "tb/models/pse_bank_log.sv",
    "tb/models/fakeram7_128x64.sv",
    "tb/models/fakeram_32x46.sv",
    "tb/models/fakeram7_2048x39.sv",
    "tb/models/ICGx1_ASAP7_75t_L.sv",
    "tb/models/INVx1_ASAP7_75t_L.sv",
    "tb/models/AO22x1_ASAP7_75t_L.sv",
]


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("rtl", "bench"):
        sys.exit("usage: filelist.py DESIGN.json rtl|bench")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    files = list(design["files"])
    if sys.argv[2] == "bench":
        bench = [name for name in design["bench"]["files"] if name not in MODELS]
        files = MODELS + files + bench
    for name in files:
        print(name)


if __name__ == "__main__":
    main()
