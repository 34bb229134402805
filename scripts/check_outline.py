#!/usr/bin/env python3
"""Outline and channel check"""

import argparse
import re
import sys

ASPECT = 1.5
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.40
MAX_CHANNEL_UM = 12.0
PARTITION = "pse_part"
SLACK_UM = 0.5


class Layout:
    def __init__(self):
        self.units = 1000
        self.die = []
        self.layers = set()
        self.components = []
        self.pins = []
        self.wires = []
        self.blockages = []


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


def read_def(path):
    layout = Layout()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = numbers(stripped)
                    layout.die = list(zip(points[0::2], points[1::2]))
                elif words[0] == "TRACKS":
                    layout.layers.add(words[-2])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            record(layout, section, statement)
            statement = ""
    return layout


def record(layout, section, statement):
    if section == "COMPONENTS":
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         statement)
        if found:
            name, master, x, y, orientation = found.groups()
            layout.components.append((name, master, int(x), int(y), orientation))
    elif section == "PINS":
        found = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                          r".*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if found:
            name = statement.split()[1]
            layer, x1, y1, x2, y2, x, y = found.groups()
            x, y = int(x), int(y)
            layout.pins.append((name, layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
    elif section in ("NETS", "SPECIALNETS"):
        name = statement.split()[1]
        for segment in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER", statement)[1:]:
            wire(layout, name, segment)
    elif section == "BLOCKAGES":
        kind = "placement" if "PLACEMENT" in statement else None
        layer = re.search(r"LAYER\s+(\S+)", statement)
        if layer:
            kind = layer.group(1)
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            layout.blockages.append((kind, tuple(int(value) for value in box)))


def wire(layout, net, segment):
    words = segment.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        return
    layer = words[0]
    width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
    points = []
    index = 0
    while index < len(words):
        if words[index] == "RECT" and points:
            # A patch is a box relative to the point before it
            close = words.index(")", index)
            x, y = points[-1]
            left, bottom, right, top = (int(value) for value in words[index + 2:close])
            layout.wires.append((net, layer, (x + left, y + bottom, x + right, y + top)))
            index = close
        elif words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) >= 2:
                x = values[0] if values[0] != "*" else (points[-1][0] if points else "0")
                y = values[1] if values[1] != "*" else (points[-1][1] if points else "0")
                points.append((int(x), int(y)))
            index = close
        index += 1
    half = width // 2
    if len(points) == 1:
        x, y = points[0]
        layout.wires.append((net, layer, (x - half, y - half, x + half, y + half)))
    # A path is widened across its direction only, as the database reads it
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        across_x = half if x1 == x2 else 0
        across_y = half if y1 == y2 else 0
        layout.wires.append((net, layer, (min(x1, x2) - across_x, min(y1, y2) - across_y,
                                          max(x1, x2) + across_x, max(y1, y2) + across_y)))


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def covers(box, area):
    return box[0] <= area[0] and box[1] <= area[1] and box[2] >= area[2] and box[3] >= area[3]


def component_box(component, sizes, units):
    name, master, x, y, orientation = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    print(f"outline: reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    units = layout.units
    slack = SLACK_UM * units
    faults = []

    # Measure the bounding box
    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    if not layout.die:
        print("outline: FAIL, no DIEAREA")
        return 1
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    print(f"outline: box {width / units:.3f} x {height / units:.3f} um, aspect {width / height:.4f}")
    if abs(width / height - ASPECT) > 0.005:
        faults.append(f"aspect {width / height:.4f}, not 3:2")

    # Find the notch in the top-right corner
    notch = (max(xs) - round(NOTCH_WIDTH * width), max(ys) - round(NOTCH_HEIGHT * height), max(xs), max(ys))
    print(f"outline: notch from x {notch[0] / units:.3f} and y {notch[1] / units:.3f} um")
    if len(layout.die) > 2:
        expected = {(min(xs), min(ys)), (max(xs), min(ys)), (max(xs), notch[1]),
                    (notch[0], notch[1]), (notch[0], max(ys)), (min(xs), max(ys))}
        corners = set(layout.die)
        for corner in expected:
            if not any(abs(corner[0] - x) <= slack and abs(corner[1] - y) <= slack for x, y in corners):
                faults.append(f"die polygon has no corner near ({corner[0] / units:.3f}, {corner[1] / units:.3f})")
        if len(corners) != 6:
            faults.append(f"die polygon has {len(corners)} corners, not the 6 of an L")
        print("outline: rectilinear die")
    else:
        inner = (notch[0] + slack, notch[1] + slack, notch[2] - slack, notch[3] - slack)
        if not any(kind == "placement" and covers(box, inner) for kind, box in layout.blockages):
            faults.append("rectangular die without a placement blockage over the notch")
        for layer in sorted(layout.layers):
            if not any(kind == layer and covers(box, inner) for kind, box in layout.blockages):
                faults.append(f"rectangular die without a {layer} blockage over the notch")
        print(f"outline: rectangular die, blockages checked on {len(layout.layers)} layers")

    # Check that nothing lies in the notch
    inside = (notch[0] + 1, notch[1] + 1, notch[2] - 1, notch[3] - 1)
    found = []
    for component in layout.components:
        if overlaps(component_box(component, sizes, units), inside):
            found.append(f"cell {component[0]}")
    for name, layer, box in layout.pins:
        if overlaps(box, inside):
            found.append(f"pin {name} on {layer}")
    for net, layer, box in layout.wires:
        if overlaps(box, inside):
            found.append(f"{layer} wire of {net}")
    print(f"outline: {len(layout.components)} cells, {len(layout.pins)} pins and "
          f"{len(layout.wires)} wire segments checked against the notch")
    for item in found[:10]:
        faults.append(f"{item} lies in the notch")
    if len(found) > 10:
        faults.append(f"{len(found) - 10} more shapes lie in the notch")

    # Measure the channels between the partitions
    boxes = sorted(component_box(c, sizes, units) for c in layout.components if c[1] == PARTITION)
    if PARTITION not in sizes:
        faults.append(f"no LEF size for {PARTITION}")
    elif len(boxes) != 4:
        faults.append(f"{len(boxes)} partitions, not 4")
    else:
        channels = []
        for first in boxes:
            for second in boxes:
                if first is second:
                    continue
                side_by_side = first[2] <= second[0] and first[1] < second[3] and second[1] < first[3]
                stacked = first[3] <= second[1] and first[0] < second[2] and second[0] < first[2]
                if side_by_side:
                    channels.append(second[0] - first[2])
                if stacked:
                    channels.append(second[1] - first[3])
        print("outline: channels " + ", ".join(f"{gap / units:.3f}" for gap in channels) + " um")
        if len(channels) != 4:
            faults.append(f"{len(channels)} channels between the partitions, not 4")
        for gap in channels:
            if gap > MAX_CHANNEL_UM * units:
                faults.append(f"channel of {gap / units:.3f} um, over {MAX_CHANNEL_UM} um")

    for fault in faults:
        print(f"outline: {fault}")
    print(f"outline: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
