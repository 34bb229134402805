#!/usr/bin/env python3
"""Copy the routed top's scan chains onto a netlist synthesized afresh."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match.span())
    return text, cells


def drivers(cells):
    driven = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driven[net] = (name, master, pin)
    return driven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--netlist", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed_text, routed = read_netlist(args.routed)
    driven = drivers(routed)
    assigns = dict(re.findall(r"assign\s+(scan_out\[\d+\])\s*=\s*([^;\s]+)\s*;", routed_text))

    # Follow a net back through buffers to a flop output or a port
    def source(net):
        for _ in range(64):
            if net not in driven:
                return ("port", net)
            name, master, pin = driven[net]
            if master.startswith("SDFH") and pin == "QN":
                return ("flop", name)
            if not master.startswith("BUF"):
                sys.exit(f"scan_copy: {net} comes from {master} {name}, not a buffer or a scan flop")
            net = routed[name][1]["A"]
        sys.exit(f"scan_copy: {net} is behind more than 64 buffers")

    chains = {}
    for name, (master, pins, _) in routed.items():
        if master.startswith("SDFH"):
            chains[name] = (master, source(pins["SI"]), source(pins["SE"]))
    outputs = {port: source(net) for port, net in assigns.items()}
    print(f"scan_copy: {len(chains)} scan flops, {len(outputs)} chain ends at the top's ports")

    text, cells = read_netlist(args.netlist)

    def output_net(name):
        if name not in cells:
            sys.exit(f"scan_copy: {name} of the routed top is not in {args.netlist}")
        return cells[name][1]["QN"]

    # Swap the flops and wire their scan pins
    edits = []
    for name, (master, scan_in, scan_enable) in chains.items():
        if name not in cells:
            sys.exit(f"scan_copy: scan flop {name} is not in {args.netlist}")
        old_master, pins, (start, end) = cells[name]
        if scan_enable != ("port", "scan_en"):
            sys.exit(f"scan_copy: {name} takes its scan enable from {scan_enable}")
        si = scan_in[1] if scan_in[0] == "port" else output_net(scan_in[1])
        body = ",\n".join(f"    .{pin}({net})" for pin, net in list(pins.items()) + [("SE", "scan_en"), ("SI", si)])
        edits.append((start, end, f"  {master} {name} (\n{body}\n  );"))

    # Drive the top's chain ends from their last flops in place of the buffered tie-low
    low = {pins["L"] for master, pins, _ in cells.values() if master.startswith("TIELO")}
    buffers = {pins["Y"]: name for name, (master, pins, _) in cells.items()
               if master.startswith("BUF") and pins.get("A") in low}
    ends = []
    for port, (kind, name) in sorted(outputs.items()):
        if kind != "flop":
            sys.exit(f"scan_copy: {port} comes from port {name}")
        if port not in buffers:
            sys.exit(f"scan_copy: {port} is not tied low in {args.netlist}")
        start, end = cells[buffers[port]][2]
        edits.append((start, end, ""))
        ends.append(f"  assign {port} = {output_net(name)};")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    text = text.replace("\nendmodule", "\n" + "\n".join(ends) + "\nendmodule", 1)
    open(args.out, "w").write(text)
    print(f"scan_copy: {len(edits) - len(ends)} flops swapped, {len(ends)} tied outputs replaced, written {args.out}")


if __name__ == "__main__":
    main()
