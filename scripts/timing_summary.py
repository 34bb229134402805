#!/usr/bin/env python3
# Summary of the flat timing and clock tree runs

import argparse
import json
import os
import re
import sys


def fail(prefix, text):
    print(f"{prefix}: FAIL {text}")
    sys.exit(1)


def read_lines(paths, prefix):
    lines = []
    for path in paths:
        if not os.path.isfile(path):
            fail(prefix, f"missing log {path}")
        with open(path) as handle:
            lines.extend(line.strip() for line in handle if line.startswith("timing: "))
    return lines


def level_figures(path, prefix):
    if not path or not os.path.isfile(path):
        print(f"{prefix}: missing sign-off report {path}")
        return {}
    with open(path) as handle:
        return json.load(handle).get("figures", {})


def slack(arguments):
    prefix = "flat"
    lines = read_lines(arguments.logs, prefix)
    levels = {name: level_figures(path, prefix) for name, path in (("pse_part", arguments.part_report),
                                                                      ("pse_top", arguments.top_report))}
    found = {}
    for line in lines:
        match = re.match(r"timing: slack (\w+) (\w+) (\w+) setup (-?[\d.]+) hold (-?[\d.]+) ns", line)
        if match:
            found[(match.group(2), match.group(3))] = (float(match.group(4)), float(match.group(5)))
    expected = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    missing = [f"{mode} {corner}" for mode, corner in expected if (mode, corner) not in found]
    if missing:
        fail(prefix, f"no result for {', '.join(missing)}")

    # Print flat slack beside each level's own
    print(f"{prefix}: {'mode':6} {'corner':6} {'setup':>8} {'hold':>8}   part alone (setup, hold)   top alone (setup, hold)")
    worst_setup = worst_hold = None
    for mode, corner in expected:
        setup, hold = found[(mode, corner)]
        alone = []
        for name in ("pse_part", "pse_top"):
            figures = levels[name]
            pair = [figures.get(f"{check}_slack_{mode}_{corner}_ns") for check in ("setup", "hold")]
            alone.append("  ".join(f"{value:8.4f}" if value is not None else "       -" for value in pair))
        print(f"{prefix}: {mode:6} {corner:6} {setup:8.4f} {hold:8.4f}   {alone[0]}         {alone[1]}")
        worst_setup = setup if worst_setup is None else min(worst_setup, setup)
        worst_hold = hold if worst_hold is None else min(worst_hold, hold)
    figure = f"worst flat setup {worst_setup:.4f} ns, hold {worst_hold:.4f} ns over {len(expected)} mode and corner pairs"
    unread = [f"{name} {check} {mode} {corner}" for name in levels for mode, corner in expected for check in ("setup", "hold")
              if f"{check}_slack_{mode}_{corner}_ns" not in levels[name]]
    if unread:
        fail(prefix, f"{figure}, and {len(unread)} figures of the levels alone are missing, such as {unread[0]}")
    if worst_setup < 0 or worst_hold < 0:
        fail(prefix, figure)
    print(f"{prefix}: PASS {figure}")


def tree(arguments):
    prefix = "tree"
    lines = read_lines(arguments.logs, prefix)
    for line in lines:
        if line.startswith("timing: tree") or line.startswith("timing: related"):
            print(f"{prefix}: {line[8:]}")
    spreads = []
    for line in lines:
        match = re.match(r"timing: skew (\w+) (\w+) (\w+) flop spread (-?[\d.]+) ps, bound ([\d.]+) ps", line)
        if match:
            spreads.append((match.group(1), match.group(2), match.group(3), float(match.group(4)), float(match.group(5))))
    expected = len(arguments.logs)
    runs = {(level, corner) for level, corner, _, _, _ in spreads}
    if len(runs) != expected:
        fail(prefix, f"skew found for {len(runs)} of {expected} runs")
    over = [f"{level} {corner} {clock} {spread:.1f} ps" for level, corner, clock, spread, bound in spreads if spread > bound]
    worst = max(spreads, key=lambda item: item[3] / item[4])
    figure = f"worst flop spread {worst[3]:.1f} ps ({worst[0]} {worst[1]} {worst[2]}, bound {worst[4]:.1f} ps)"
    if over:
        fail(prefix, f"{figure}, over at {'; '.join(over)}")
    print(f"{prefix}: PASS {figure}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("slack", "tree"))
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--modes", nargs="*", default=["func", "shift"])
    parser.add_argument("--corners", nargs="*", default=["SS", "TT", "FF"])
    parser.add_argument("--part-report")
    parser.add_argument("--top-report")
    arguments = parser.parse_args()
    if arguments.kind == "slack":
        slack(arguments)
    else:
        tree(arguments)


if __name__ == "__main__":
    main()
