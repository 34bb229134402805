#!/usr/bin/env python3
# Reset handshake flops taken off their chains

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import netlist  # noqa: E402

HANDSHAKE = re.compile(r"^u_fifo_reset_sync\.(write|read)_(hold|acknowledged)\b")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(\w+)$")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


source, target = sys.argv[1], sys.argv[2]
module = netlist.read([source])["pse_top"]
drivers = netlist.drivers(module, {})

# Walk each top chain back from its scan output and note what reads each flop
successor = {}
position = {}
for out_bit in module.bits("scan_out"):
    bit, reader, step = out_bit, ("assign", out_bit), 0
    while bit in drivers:
        instance, pin, _ = drivers[bit]
        if instance == "assign":
            bit = pin
        elif instance.cell.startswith(("BUF", "HB")):
            bit = instance.pins["A"][0]
        elif SCAN_FLOP.match(instance.cell):
            successor[instance.name] = reader
            position[instance.name] = (out_bit, -step)
            reader = (instance, "SI")
            bit = instance.pins["SI"][0]
            step += 1
        else:
            break

flops = sorted((instance for instance in module.instances if HANDSHAKE.match(instance.name)),
               key=lambda instance: position.get(instance.name, ("", 0)))
if len(flops) != 4 or any(flop.name not in successor for flop in flops):
    sys.exit(f"edit: {len(flops)} handshake flops found, {sum(flop.name in successor for flop in flops)} on a chain")

# Link each reader to the flop's own scan input, upstream flops first
changed = {}
port_sources = {}
for flop in flops:
    reader = successor[flop.name]
    link = flop.pins["SI"][0]
    if reader[0] == "assign":
        port_sources[reader[1]] = link
    else:
        reader[0].pins["SI"] = [link]
        changed[reader[0].name] = reader[0]
    for name, other in list(successor.items()):
        if other == (flop, "SI"):
            successor[name] = reader
    flop.cell = "DFFHQNx1_ASAP7_75t_" + SCAN_FLOP.match(flop.cell).group(1)
    flop.pins = {pin: flop.pins[pin] for pin in ("CLK", "D", "QN")}
    changed[flop.name] = flop
    print(f"edit: {flop.name} taken off the chain at {position[flop.name][0]}")

# Write the changed statements back
with open(source) as handle:
    text = handle.read()
for name, instance in changed.items():
    pattern = re.compile(r"(\n\s*)\S+\s+\\?" + re.escape(name) + r"\s*\(.*?\);", re.S)
    pins = ",\n    ".join(f".{pin}({verilog_name(bits[0])})" for pin, bits in instance.pins.items())
    statement = f"{instance.cell} {verilog_name(name)} ({pins});"
    text, count = pattern.subn(lambda match: match.group(1) + statement, text, count=1)
    if count != 1:
        sys.exit(f"edit: {name} not found in the text")
for out_bit, link in port_sources.items():
    pattern = re.compile(r"assign\s+" + re.escape(out_bit) + r"\s*=\s*[^;]*;")
    text, count = pattern.subn(f"assign {out_bit} = {verilog_name(link)};", text, count=1)
    if count != 1:
        sys.exit(f"edit: no assign of {out_bit}")

with open(target, "w") as handle:
    handle.write(text)
