#!/usr/bin/env python3
# Spare-cell list of a routed level

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares as spares  # noqa: E402

COLUMNS = ["instance", "master", "island", "x", "y", "orientation", "clock", "used_by"]


def say(text):
    print(f"spare-list: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a routed level")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--used", action="append", default=[], metavar="FILE",
                        help="spare cells that a fix uses, as instance,function; the fix is the file's folder")
    args = parser.parse_args()

    try:
        used = spares.read_used(args.used)
        layout = spares.Layout(args.def_file, spares.read_lefs(args.lef))
    except (spares.LayoutError, OSError, ValueError) as error:
        fail(str(error))
    trace = spares.Trace(layout)

    # Collect the spare cells, island by island
    rows = []
    for name, component in layout.components.items():
        match = spares.SPARE_NAME.match(name)
        if not match:
            continue
        island, suffix = match.groups()
        if component.status == "UNPLACED":
            fail(f"{name} is not placed")
        clock = ""
        if suffix in spares.FLOPS:
            clock, problem, _ = trace.clock(name)
            if problem:
                fail(f"{name}: CLK {problem}")
        rows.append({"instance": name, "master": component.master, "island": island,
                     "x": f"{layout.um(component.x):.3f}", "y": f"{layout.um(component.y):.3f}",
                     "orientation": component.orient, "clock": clock,
                     "used_by": used.get(spares.plain(name), ("",))[0]})
    if not rows:
        fail(f"no spare cells in {args.def_file}")

    # Every listed cell must be one of the spares
    strangers = sorted(set(used) - {spares.plain(row["instance"]) for row in rows})
    if strangers:
        fail(f"{len(strangers)} listed cells are no spare of {layout.design}: {', '.join(strangers[:10])}")
    rows.sort(key=lambda row: (int(row["island"]), row["instance"]))

    # Write the list
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    islands = len({row["island"] for row in rows})
    flops = [row for row in rows if row["clock"]]
    clocks = ", ".join(f"{sum(row['clock'] == clock for row in flops)} on {clock}"
                       for clock in sorted({row["clock"] for row in flops}))
    taken = sum(bool(row["used_by"]) for row in rows)
    say(f"{layout.design}: {len(rows)} spare cells in {islands} islands, {taken} used, "
        f"flops {clocks or 'none'}, to {args.out}")


if __name__ == "__main__":
    main()
