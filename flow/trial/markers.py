#!/usr/bin/env python3
# Router markers at the block's pins

import argparse
import collections
import re
import sys

MARKER = re.compile(r"violation type: (.+)")
SOURCES = re.compile(r"srcs:(.*)")
BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)")


def say(message):
    print(f"markers: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_markers(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the router's report: {error}")
    markers = []
    current = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if match := MARKER.fullmatch(text):
            current = {"type": match.group(1), "sources": [], "line": number}
            markers.append(current)
        elif current is not None and (match := SOURCES.fullmatch(text)) and not current["sources"]:
            current["sources"] = match.group(1).split()
        elif current is not None and (match := BOX.fullmatch(text)) and "box" not in current:
            current["box"] = tuple(float(value) for value in match.groups()[:4])
            current["layer"] = match.group(5)
        else:
            fail(f"{path}:{number}: cannot parse '{text}'")
    for marker in markers:
        if "box" not in marker:
            fail(f"{path}:{marker['line']}: marker without a bbox")
    return markers


def read_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the pin table: {error}")
    if not lines or lines[0].split("\t") != ["pin", "net", "layer", "x0", "y0", "x1", "y1", "touched"]:
        fail(f"{path} has no pin table header")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8 or fields[7] not in ("yes", "no"):
            fail(f"{path}:{number}: cannot parse '{line}'")
        name, net, layer = fields[:3]
        pins.append({"name": name, "net": net, "layer": layer,
                     "box": tuple(float(value) for value in fields[3:7]), "touched": fields[7] == "yes"})
    if not pins:
        fail(f"{path} lists no pins")
    return pins


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description="Count router markers and tell which reach the block's pins")
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    markers = read_markers(args.drc)
    pins = read_pins(args.pins)
    block = f"inst:{args.instance}"

    # Tie each marker to the pins it lies on, or whose net it names against the block
    by_pin = collections.defaultdict(list)
    for marker in markers:
        for pin in pins:
            on_pin = marker["layer"] == pin["layer"] and overlap(marker["box"], pin["box"])
            into_block = block in marker["sources"] and f"net:{pin['net']}" in marker["sources"]
            if on_pin or into_block:
                by_pin[pin["name"]].append(marker)

    kinds = collections.Counter((marker["type"], marker["layer"]) for marker in markers)
    at_pins = {id(marker) for found in by_pin.values() for marker in found}
    clean = [pin for pin in pins if pin["touched"] and not by_pin[pin["name"]]]
    missed = [pin for pin in pins if pin not in clean]

    lines = [f"{len(markers)} router markers, {len(at_pins)} of them at the block's pins or into the block"]
    for (kind, layer), count in sorted(kinds.items()):
        lines.append(f"  {count} {kind} on {layer}")
    lines.append(f"{len(pins)} pins, {len(clean)} reached by routed wires without a marker, {len(missed)} not")
    for pin in missed:
        x0, y0, x1, y1 = pin["box"]
        why = "no wire" if not pin["touched"] else \
            ", ".join(sorted({f"{m['type']} on {m['layer']}" for m in by_pin[pin["name"]]}))
        lines.append(f"  {pin['name']} on {pin['layer']} at ({x0:.3f}, {y0:.3f}): {why}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:12]:
        say(line)
    if len(lines) > 12:
        say(f"... {len(lines) - 12} more lines in {args.out}")

    if missed or markers:
        fail(f"{len(missed)} pins not reached cleanly, {len(markers)} markers")
    say("PASS")


if __name__ == "__main__":
    main()
