#!/usr/bin/env python3
# Abstract with its obstructions cut to the outline

import argparse
import re
import sys

# Spacing that the router keeps from a wide obstruction on M4 to M7 (ASAP7 spacing table)
WIDE_SPACING = 0.072


def say(message):
    print(f"reshape: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def subtract(rect, hole):
    """Parts of rect outside hole, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    hx0, hy0, hx1, hy1 = max(hx0, x0), max(hy0, y0), min(hx1, x1), min(hy1, y1)
    parts = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [part for part in parts if part[2] - part[0] > 1e-9 and part[3] - part[1] > 1e-9]


def clip(rect, frame):
    x0, y0, x1, y1 = max(rect[0], frame[0]), max(rect[1], frame[1]), min(rect[2], frame[2]), min(rect[3], frame[3])
    return [(x0, y0, x1, y1)] if x1 - x0 > 1e-9 and y1 - y0 > 1e-9 else []


def main():
    parser = argparse.ArgumentParser(description="Clip a block abstract's obstructions to the L outline, and "
                                                 "optionally clear a way to each notch pin")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="pse_top")
    parser.add_argument("--notch", nargs=2, type=float, default=(287.469, 176.904), metavar=("X", "Y"))
    parser.add_argument("--channels", action="store_true",
                        help="also clear each pin below the notch edge up to that edge, with wide-metal spacing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.lef).read()
    except OSError as error:
        fail(f"cannot read {args.lef}: {error}")
    size = re.search(rf"MACRO\s+{re.escape(args.macro)}\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size:
        fail(f"{args.lef} has no SIZE for {args.macro}")
    width, height = float(size.group(1)), float(size.group(2))
    notch_x, notch_y = args.notch
    holes = {None: [(notch_x, notch_y, width, height)]}

    # Find the pins just below the notch edge
    channels = 0
    if args.channels:
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
                continue
            layer = None
            for line in pin.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    if x0 >= notch_x and notch_y - 0.5 < y1 <= notch_y:
                        holes.setdefault(layer, []).append((x0 - WIDE_SPACING, y1, x1 + WIDE_SPACING, notch_y))
                        channels += 1

    # Rewrite the obstructions
    obs = re.search(r"^(\s*)OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obs:
        fail(f"{args.lef} has no OBS section")
    lines = []
    layer = None
    before = after = 0
    for line in obs.group(2).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            lines.append(f"    LAYER {layer} ;")
        elif words[0] == "RECT" and len(words) == 5:
            parts = clip(tuple(float(value) for value in words[1:5]), (0.0, 0.0, width, height))
            for hole in holes[None] + holes.get(layer, []):
                parts = [piece for part in parts for piece in subtract(part, hole)]
            before += 1
            after += len(parts)
            lines += [f"     RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in parts]
        else:
            fail(f"cannot reshape the obstruction line '{line.strip()}'")
    section = f"{obs.group(1)}OBS\n" + "\n".join(lines) + "\n  END\n"
    text = text[:obs.start()] + section + text[obs.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    say(f"{before} obstruction rectangles became {after}, clipped to the die and with the notch cut out "
        f"at ({notch_x}, {notch_y}), "
        f"{channels} pin channels, in {args.out}")


if __name__ == "__main__":
    main()
