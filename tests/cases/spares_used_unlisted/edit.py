#!/usr/bin/env python3
# Two spare buffers put to use, and a used list that misses one

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_spares as spares  # noqa: E402

SIMPLE = re.compile(r"[A-Za-z_][\w]*$")
SKIPPED_PINS = ("CLK", "SE", "SI")


def say(text):
    print(f"edit: {text}", flush=True)


def pick_load(layout, buffer, taken):
    """The logic input nearest the buffer on a plain signal net, as (distance, net, owner, pin)."""
    x, y = layout.centre(buffer)
    best = None
    for net, pins in layout.nets.items():
        if net in taken or layout.use.get(net) != "SIGNAL" or not SIMPLE.match(net):
            continue
        drivers = layout.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            continue
        driver = layout.components[drivers[0][0]]
        if spares.SPARE_NAME.match(driver.name) or driver.master.startswith(spares.PASSING + ("ICG", "TIE", "SDF")):
            continue
        for owner, pin in pins:
            if owner == "PIN" or not SIMPLE.match(owner) or pin in SKIPPED_PINS:
                continue
            component = layout.components[owner]
            if spares.SPARE_NAME.match(owner) or component.box is None:
                continue
            if layout.pin_kind(owner, pin)[0] != "INPUT":
                continue
            across, up = layout.centre(owner)
            distance = abs(across - x) + abs(up - y)
            if best is None or distance < best[0]:
                best = (distance, net, owner, pin)
    if best is None:
        sys.exit(f"edit: no logic input to feed from {buffer}")
    return best


def edit_nets(text, change, added):
    match = re.search(r"^NETS\s+(\d+)\s*;\s*$(.*?)^END NETS\s*$", text, re.M | re.S)
    statements = [statement for statement in match.group(2).split(";") if statement.strip()]
    kept = [change(statement) for statement in statements] + added
    body = "".join(statement + ";" for statement in kept) + "\n"
    return text[:match.start()] + f"NETS {len(kept)} ;" + body + "END NETS\n" + text[match.end():]


def main(mode):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", required=True, help="used list to write")
    parser.add_argument("--all", action="store_true", help="list every cell put to use")
    parser.add_argument("source_def")
    parser.add_argument("target_def")
    parser.add_argument("source_netlist")
    parser.add_argument("target_netlist")
    args = parser.parse_args()
    if args.all:
        mode = "all"

    # Read the layout once, so that the edit and its cells stay of one version
    with open(args.source_def) as handle:
        text = handle.read()
    layout = spares.Layout(args.source_def, spares.read_lefs(args.lef), text)
    buffers = sorted((name for name in layout.components if re.fullmatch(r"spare_\d+_BUFx8", name)),
                     key=lambda name: int(spares.SPARE_NAME.match(name).group(1)))
    if len(buffers) < 2:
        sys.exit(f"edit: {args.source_def} holds {len(buffers)} spare buffers")
    buffers = buffers[:2]

    # Put each buffer between a logic net and its nearest input
    moves, taken = {}, set()
    for buffer in buffers:
        distance, net, owner, pin = pick_load(layout, buffer, taken)
        taken.add(net)
        tie = layout.pin_net[(buffer, "A")]
        island = spares.SPARE_NAME.match(buffer).group(1)
        moves[buffer] = (tie, net, owner, pin, f"spare_case_{island}")
        say(f"{buffer} A from {tie} to {net}, Y to {owner} {pin}, {layout.um(distance):.2f} um away")

    # Move the pins in the layout's nets
    def change(statement):
        name = statement.split()[1]
        for buffer, (tie, net, owner, pin, _) in moves.items():
            if name == tie:
                statement, count = re.subn(rf"\(\s*{buffer}\s+A\s*\)", "", statement)
                if count != 1:
                    sys.exit(f"edit: {buffer} A is not on {tie}")
            elif name == net:
                statement, count = re.subn(rf"\(\s*{owner}\s+{pin}\s*\)", f"( {buffer} A )", statement)
                if count != 1:
                    sys.exit(f"edit: {owner} {pin} is not on {net}")
        return statement

    added = [f"\n    - {new} ( {buffer} Y ) ( {owner} {pin} ) + USE SIGNAL "
             for buffer, (_, _, owner, pin, new) in moves.items()]
    text = edit_nets(text, change, added)
    with open(args.target_def, "w") as handle:
        handle.write(text)
    say(f"wrote {args.target_def}")

    # Make the same moves in the netlist
    with open(args.source_netlist) as handle:
        text = handle.read()
    for buffer, (tie, net, owner, pin, new) in moves.items():
        text, count = re.subn(rf"(\s{buffer}\s*\()\.A\({tie}\)\);", rf"\1.A({net}),\n    .Y({new}));", text)
        if count != 1:
            sys.exit(f"edit: no {buffer} on {tie} in {args.source_netlist}")
        block = re.compile(rf"(\s{owner}\s*\([^;]*?\.{pin}\(){net}\)", re.S)
        text, count = block.subn(rf"\g<1>{new})", text, count=1)
        if count != 1:
            sys.exit(f"edit: no {owner} {pin} on {net} in {args.source_netlist}")
        text = re.sub(r"^ wire ", f" wire {new};\n wire ", text, count=1, flags=re.M)
    with open(args.target_netlist, "w") as handle:
        handle.write(text)
    say(f"wrote {args.target_netlist}")

    # Write the used list
    rows = [(buffers[0], "drives the first moved input")]
    if mode in ("all", "idle"):
        rows.append((buffers[1], "drives the second moved input"))
    if mode == "idle":
        island = spares.SPARE_NAME.match(buffers[0]).group(1)
        rows.append((f"spare_{island}_INVx2_0", "listed but left on its tie"))
    os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
    with open(args.list, "w") as handle:
        handle.write("instance,function\n")
        handle.writelines(f"{cell},{function}\n" for cell, function in rows)
    say(f"{args.list} lists {', '.join(cell for cell, _ in rows)}")


if __name__ == "__main__":
    main("unlisted")
