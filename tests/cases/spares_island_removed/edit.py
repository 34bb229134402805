#!/usr/bin/env python3
# One spare island taken out of the layout and the netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_spares as spares  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("source_def")
parser.add_argument("target_def")
parser.add_argument("source_netlist")
parser.add_argument("target_netlist")
args = parser.parse_args()

# Read the layout once, so that the edit and its island stay of one version
with open(args.source_def) as handle:
    text = handle.read()
layout = spares.Layout(args.source_def, spares.read_lefs(args.lef), text)
islands = {}
for name in layout.components:
    match = spares.SPARE_NAME.match(name)
    if match:
        islands.setdefault(match.group(1), {})[match.group(2)] = name
boxes = {}
for number, cells in islands.items():
    placed = [layout.components[name].box for name in cells.values()]
    boxes[number] = (min(b[0] for b in placed), min(b[1] for b in placed),
                     max(b[2] for b in placed), max(b[3] for b in placed))
if len(boxes) < 2:
    sys.exit(f"edit: {args.source_def} holds {len(boxes)} islands")

# Pick the island whose loss leaves some logic cell farthest from the rest
worst = {number: 0.0 for number in boxes}
for name, component in layout.components.items():
    if spares.SPARE_NAME.match(name) or component.master.startswith(spares.PHYSICAL):
        continue
    if not layout.macros[component.master].kind.startswith("CORE"):
        continue
    point = layout.centre(name)
    first, second = sorted((spares.box_distance(point, box), number) for number, box in boxes.items())[:2]
    worst[first[1]] = max(worst[first[1]], second[0])
island = max(worst, key=worst.get)
removed = set(islands[island].values())
print(f"edit: removing island {island}, which leaves a logic cell {layout.um(worst[island]):.2f} um from the next")

# Join each spare flop's scan input net to its output net, so that the chain stays whole
joined = {}


def root(net):
    while net in joined:
        net = joined[net]
    return net


for suffix in spares.FLOPS:
    flop = islands[island][suffix]
    joined[layout.pin_net[(flop, "QN")]] = layout.pin_net[(flop, "SI")]
moved = {root(net): [] for net in joined}
for net in joined:
    moved[root(net)] += [(owner, pin) for owner, pin in layout.nets[net] if owner not in removed]


def edit_section(text, name, change):
    match = re.search(rf"^{name}\s+(\d+)\s*;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    statements = [statement for statement in match.group(2).split(";") if statement.strip()]
    kept = [new for new in (change(statement) for statement in statements) if new is not None]
    body = "".join(statement + ";" for statement in kept) + "\n"
    return text[:match.start()] + f"{name} {len(kept)} ;" + body + f"END {name}\n" + text[match.end():]


def component(statement):
    return None if statement.split()[1] in removed else statement


def net(statement):
    name = statement.split()[1]
    if name in joined:
        return None
    split = re.search(r"\s\+\s", statement)
    head, tail = (statement[:split.start()], statement[split.start():]) if split else (statement, "")
    if f"spare_{island}_" in head:
        head = re.sub(rf"\(\s*spare_{island}_\w+\s+\S+\s*\)", "", head)
    if name in moved:
        head += " " + " ".join(f"( {owner} {pin} )" for owner, pin in moved[name])
    return head + tail


text = edit_section(text, "COMPONENTS", component)
text = edit_section(text, "NETS", net)
with open(args.target_def, "w") as handle:
    handle.write(text)
print(f"edit: {len(removed)} cells and {len(joined)} scan nets taken out of the layout")

# Take the same cells out of the netlist and join the same nets
with open(args.source_netlist) as handle:
    text = handle.read()
text, count = re.subn(rf"^\s*\w+\s+spare_{island}_\w+\s*\(.*?\);[ \t]*\n", "", text, flags=re.M | re.S)
if count != len(removed):
    sys.exit(f"edit: {count} of {len(removed)} spare cells found in {args.source_netlist}")
for net in joined:
    name = spares.plain(root(net))
    if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
        name = f"\\{name} "
    text = re.sub(rf"\(\s*\\?{re.escape(spares.plain(net))}\s*\)", lambda match: f"({name})", text)
with open(args.target_netlist, "w") as handle:
    handle.write(text)
print(f"edit: wrote {args.target_def} and {args.target_netlist}")
