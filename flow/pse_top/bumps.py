#!/usr/bin/env python3
"""Bump feed points for the top grid"""

import argparse
import re
from pathlib import Path

PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 3.0
ORIGINS = {"VDD": (25.0, 25.0), "VSS": (50.0, 25.0)}


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    corners = list(zip(die[0::2], die[1::2]))
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for net in ORIGINS:
        body = re.search(rf"^\s*-\s+{net}\b(.*?);\s*$", special, re.S | re.M).group(1)
        centres = set()
        for width, x1, y1, x2, y2 in re.findall(
                r"M9\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                body):
            if x2 in ("*", x1):
                centres.add((int(x1) / units, int(width) / units))
        straps[net] = sorted(centres)
    return corners, straps


def inside(corners, x, y):
    # Ray cast against the die polygon
    count = 0
    for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            count += 1
    return count % 2 == 1


def bumps(corners, net):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    half = PAD_UM / 2
    found = []
    y = ORIGINS[net][1]
    while y < max(ys):
        x = ORIGINS[net][0]
        while x < max(xs):
            # Keep a pad that reaches over the die, also where it straddles the notch edge
            pad = [(x - half, y - half), (x + half, y - half), (x - half, y + half), (x + half, y + half)]
            if any(inside(corners, px, py) for px, py in pad):
                found.append((x, y))
            x += PITCH_UM
        y += PITCH_UM
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--vsrc", type=Path, help="folder for the grid analysis' source files")
    parser.add_argument("--toml", type=Path, help="file for the sign-off source points")
    arguments = parser.parse_args()

    corners, straps = read_layout(arguments.def_file)
    lines = ["[power.sources]"]
    for net in ORIGINS:
        pads = bumps(corners, net)
        points = []
        for x, y in pads:
            for centre, width in straps[net]:
                if abs(centre - x) <= (PAD_UM - width) / 2:
                    steps = int(PAD_UM / 2 // POINT_STEP_UM)
                    points += [(centre, y + step * POINT_STEP_UM) for step in range(-steps, steps + 1)
                               if inside(corners, centre, y + step * POINT_STEP_UM)]
        print(f"bumps: {net} has {len(pads)} bumps and {len(points)} points on its M9 straps")
        if arguments.vsrc:
            arguments.vsrc.mkdir(parents=True, exist_ok=True)
            volts = arguments.volts if net == "VDD" else 0.0
            text = "".join(f"{x:.3f}, {y:.3f}, {PAD_UM:.0f}, {volts}\n" for x, y in pads)
            (arguments.vsrc / f"{net}.vsrc").write_text(text)
        lines.append(f"{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    if arguments.toml:
        arguments.toml.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
