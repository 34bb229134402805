#!/usr/bin/env python3
# Top abstract cut to the outline

import argparse
import re
import sys

# Spacing that a chip router keeps from wide metal on M4 to M7 (kit spacing table)
WIDE_SPACING = 0.072


def say(message):
    print(f"abstract: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    hx0, hy0, hx1, hy1 = max(hx0, x0), max(hy0, y0), min(hx1, x1), min(hy1, y1)
    parts = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [part for part in parts if part[2] - part[0] > 1e-9 and part[3] - part[1] > 1e-9]


def outline(def_text, path):
    """The die's corners from the DEF, in microns."""
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", def_text)
    if not units or not area:
        fail(f"no units or die area in {path}")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def drawn_layers(def_text):
    """Routing layers that the DEF's nets draw on."""
    layers = set()
    for section in re.findall(r"^(?:SPECIAL)?NETS \d+ ;(.*?)^END (?:SPECIAL)?NETS", def_text, re.M | re.S):
        layers.update(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD|RECT|POLYGON)\s+(\w+)", section))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Cut a block abstract's obstructions to the die outline and "
                                                 "clear a way from each signal pin to the outline's edge")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="pse_top")
    args = parser.parse_args()

    # Read the die outline, its notch and the layers that the layout draws on
    def_text = read(args.def_path)
    points = outline(def_text, args.def_path)
    drawn = drawn_layers(def_text)
    if not drawn:
        fail(f"no routed layer in {args.def_path}")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    frame = (xs[0], ys[0], xs[-1], ys[-1])
    holes = []
    if len(points) == 6:
        inner = [point for point in points if point[0] not in (xs[0], xs[-1]) and point[1] not in (ys[0], ys[-1])]
        corner = [point for point in points if point[0] in (xs[0], xs[-1]) and point[1] in (ys[0], ys[-1])]
        missing = [(x, y) for x in (xs[0], xs[-1]) for y in (ys[0], ys[-1]) if (x, y) not in corner]
        if len(missing) != 1 or len(inner) != 1:
            fail(f"the die in {args.def_path} is no L shape")
        (mx, my), (ix, iy) = missing[0], inner[0]
        holes.append((min(mx, ix), min(my, iy), max(mx, ix), max(my, iy)))
    elif len(points) != 4:
        fail(f"the die in {args.def_path} has {len(points)} corners")
    edges = [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]

    # Clear each signal pin and a way from it to the nearest edge of the outline
    text = read(args.lef)
    if not re.search(rf"MACRO\s+{re.escape(args.macro)}\b", text):
        fail(f"{args.lef} has no macro {args.macro}")
    channels = {}
    reaches = 0
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                best = None
                for (ax, ay), (bx, by) in edges:
                    if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
                        gap = (ay - y1, (x0 - WIDE_SPACING, y1, x1 + WIDE_SPACING, ay)) if ay >= y1 else \
                            (y0 - ay, (x0 - WIDE_SPACING, ay, x1 + WIDE_SPACING, y0))
                    elif ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
                        gap = (ax - x1, (x1, y0 - WIDE_SPACING, ax, y1 + WIDE_SPACING)) if ax >= x1 else \
                            (x0 - ax, (ax, y0 - WIDE_SPACING, x0, y1 + WIDE_SPACING))
                    else:
                        continue
                    if gap[0] >= -1e-9 and (best is None or gap[0] < best[0]):
                        best = gap
                if best is None:
                    fail(f"pin {pin.group(1)} on {layer} faces no edge of the outline")
                channels.setdefault(layer, []).append(
                    (x0 - WIDE_SPACING, y0 - WIDE_SPACING, x1 + WIDE_SPACING, y1 + WIDE_SPACING))
                if best[0] > 1e-9:
                    channels.setdefault(layer, []).append(best[1])
                    reaches += 1

    # Clip each pin shape to the die
    # The grid's straps end a few nm outside the die, where a chip's own rails may run.
    clipped_pins = 0

    def clip_pin(match):
        nonlocal clipped_pins
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        inside = (max(x0, frame[0]), max(y0, frame[1]), min(x1, frame[2]), min(y1, frame[3]))
        if inside == (x0, y0, x1, y1):
            return match.group(0)
        clipped_pins += 1
        return f"{match.group(1)}RECT {inside[0]:.4f} {inside[1]:.4f} {inside[2]:.4f} {inside[3]:.4f} ;"

    obs_start = re.search(r"^\s*OBS\s*$", text, re.M)
    pins_end = obs_start.start() if obs_start else len(text)
    text = re.sub(r"^(\s*)RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", clip_pin, text[:pins_end],
                  flags=re.M) + text[pins_end:]

    # Rewrite the obstructions
    obs = re.search(r"^(\s*)OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obs:
        fail(f"{args.lef} has no OBS section")
    lines = []
    layer = None
    dropped = set()
    before = after = 0
    for line in obs.group(2).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            if layer in drawn or not layer.startswith(("M", "Pad")):
                lines.append(f"    LAYER {layer} ;")
            else:
                dropped.add(layer)
        elif words[0] == "RECT" and layer in dropped:
            continue
        elif words[0] == "RECT" and len(words) == 5:
            rect = tuple(float(value) for value in words[1:5])
            clipped = (max(rect[0], frame[0]), max(rect[1], frame[1]), min(rect[2], frame[2]), min(rect[3], frame[3]))
            parts = [clipped] if clipped[2] > clipped[0] and clipped[3] > clipped[1] else []
            for hole in holes + channels.get(layer, []):
                parts = [piece for part in parts for piece in subtract(part, hole)]
            before += 1
            after += len(parts)
            lines += [f"     RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in parts]
        else:
            fail(f"cannot read the obstruction line '{line.strip()}'")
    section = f"{obs.group(1)}OBS\n" + "\n".join(lines) + "\n  END\n"
    with open(args.lef, "w") as handle:
        handle.write(text[:obs.start()] + section + text[obs.end():])
    layers = (f"no obstruction on {', '.join(sorted(dropped))}, which the layout does not draw on" if dropped
              else "obstructions kept on every layer")
    say(f"{before} obstruction rectangles became {after}, cut to the die and its notch, with a clearance "
        f"around every signal pin and {reaches} channels to the edge; {clipped_pins} pin shapes clipped "
        f"to the die; {layers}")

if __name__ == "__main__":
    main()
