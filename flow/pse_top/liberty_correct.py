#!/usr/bin/env python3
# Top timing view corrected to the routed top

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_views  # noqa: E402


def say(message):
    print(f"liberty: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def block_end(text, start):
    """Index after the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def shift_values(table, delta):
    """Add delta to every number of a table's values."""
    match = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    if not match:
        fail("a constraint table has no values")
    shifted = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + delta:.6g}",
                     match.group(1))
    return table[:match.start(1)] + shifted + table[match.end(1):]


def correct(text, pin, related, kind, edge, delta):
    """Shift one constraint table of one pin, and return the text."""
    for found in re.finditer(rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", text):
        end = block_end(text, found.start())
        body = text[found.start():end]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing_end = block_end(body, timing.start())
            group = body[timing.start():timing_end]
            if not re.search(rf"timing_type\s*:\s*\"?{kind}_rising\"?\s*;", group):
                continue
            if not re.search(rf"related_pin\s*:\s*\"?{re.escape(related)}\"?\s*;", group):
                continue
            table = re.search(rf"\b{edge}_constraint\s*\([^)]*\)\s*\{{", group)
            if not table:
                continue
            table_end = block_end(group, table.start())
            group = group[:table.start()] + shift_values(group[table.start():table_end], delta) + group[table_end:]
            body = body[:timing.start()] + group + body[timing_end:]
            return text[:found.start()] + body + text[end:]
    fail(f"no {kind} {edge} constraint of {pin} against {related}")


def main():
    parser = argparse.ArgumentParser(description="Raise each setup or hold check of a timing view that asks less "
                                                 "than the routed top's own timing at the same point")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--timing", required=True, help="port timing log of the routed top at the view's corner")
    parser.add_argument("--top", default="pse_top")
    parser.add_argument("--load", type=float, default=10.0)
    args = parser.parse_args()

    # Compare the view's checks with the layout's
    library = check_views.parse_liberty(args.liberty)
    cell = check_views.liberty_cell(library, args.top, args.liberty)
    _, groups = check_views.liberty_pins(library, cell, args.liberty)
    view, _ = check_views.view_arcs(args.liberty, library, groups, args.load)
    layout = check_views.layout_arcs(args.timing)
    time, _ = check_views.liberty_units(library, args.liberty)

    # Raise the checks that ask less than the layout beyond the view check's tolerance
    # write_timing_model can take a path other than the worst one for a port, which leaves
    # that check optimistic. Clock-to-output arcs are left as they are.
    text = check_views.read(args.liberty)
    raised = 0
    for key, value in sorted(view.items()):
        if key[0] not in ("setup", "hold") or key not in layout:
            continue
        shortfall = layout[key] - value
        if shortfall <= check_views.TOLERANCE_PS + check_views.TOLERANCE_SHARE * abs(layout[key]):
            continue
        kind, pin, related, edge = key
        text = correct(text, pin, related, kind, edge, shortfall / time)
        say(f"{kind} {edge} of {pin} against {related} raised by {shortfall:.2f} ps to the layout's {layout[key]:.2f} ps")
        raised += 1
    with open(args.liberty, "w") as handle:
        handle.write(text)
    say(f"{raised} checks raised in {args.liberty}")


if __name__ == "__main__":
    main()
