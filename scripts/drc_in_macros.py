#!/usr/bin/env python3
"""Markers of the top's DRC that lie inside a partition's SRAM outlines"""
import argparse
import re
import sys


def fail(message):
    print(f"drc-macros: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def def_units(text, path):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no units in {path}")
    return int(match.group(1))


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read(path), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-name", default="pse_part")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rule", nargs="+", required=True)
    args = parser.parse_args()

    # Collect the SRAM outlines of the partition in its own frame
    sizes = macro_sizes(args.lef)
    part = read(args.part_def)
    part_units = def_units(part, args.part_def)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part)
    if not die:
        fail(f"no rectangular die in {args.part_def}")
    part_height = (int(die.group(4)) - int(die.group(2))) / part_units
    part_width = (int(die.group(3)) - int(die.group(1))) / part_units
    outlines = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", part):
        if not master.startswith("fakeram"):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / part_units, int(y) / part_units
        outlines.append((x0, y0, x0 + width, y0 + height))
    if not outlines:
        fail(f"no SRAM in {args.part_def}")

    # Place them in every partition instance of the top
    top = read(args.top_def)
    top_units = def_units(top, args.top_def)
    boxes = []
    instances = re.findall(rf"- (\S+) {args.part_name} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", top)
    if not instances:
        fail(f"no {args.part_name} in {args.top_def}")
    for name, x, y, orient in instances:
        px, py = int(x) / top_units, int(y) / top_units
        for x0, y0, x1, y1 in outlines:
            if orient == "N":
                boxes.append((px + x0, py + y0, px + x1, py + y1))
            elif orient == "FS":
                boxes.append((px + x0, py + part_height - y1, px + x1, py + part_height - y0))
            elif orient == "FN":
                boxes.append((px + part_width - x1, py + y0, px + part_width - x0, py + y1))
            elif orient == "S":
                boxes.append((px + part_width - x1, py + part_height - y1, px + part_width - x0, py + part_height - y0))
            else:
                fail(f"{name} has orientation {orient}, which this check does not map")
    print(f"drc-macros: {len(outlines)} SRAMs in each of {len(instances)} partitions")

    # Sort each marker of the listed rules
    counts = {rule: [0, 0] for rule in args.rule}
    outside = []
    for number, line in enumerate(read(args.violations).splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{args.violations}:{number} is not a rule and a box: {line!r}")
        rule = fields[0]
        if rule not in counts:
            continue
        try:
            x0, y0, x1, y1 = map(float, fields[1:])
        except ValueError:
            fail(f"{args.violations}:{number} has no box: {line!r}")
        inside = any(b[0] - 0.001 <= x0 and x1 <= b[2] + 0.001 and b[1] - 0.001 <= y0 and y1 <= b[3] + 0.001
                     for b in boxes)
        counts[rule][0 if inside else 1] += 1
        if not inside:
            outside.append(line)
    for rule, (inside, out) in counts.items():
        print(f"drc-macros: {rule} {inside} markers inside partition SRAMs, {out} outside")
    for line in outside[:10]:
        print(f"drc-macros: outside: {line}")
    if outside:
        fail(f"{len(outside)} markers lie outside the partitions' SRAMs")
    if not any(inside for inside, _ in counts.values()):
        fail("no marker of the listed rules was found")
    print("drc-macros: PASS")


main()
