#!/usr/bin/env python3
# Integration trial wrapper

import argparse
import re
import sys

FLOP = "DFFHQNx2_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"

# Clock pins take the wrapper's clock ports, which the clock tree drives
CLOCKS = ("clk", "out_clk")

# Stream pins by clock, with the wrapper's name for the far side
STREAMS = (
    (re.compile(r"in_(\w+)$"), "clk", "source_"),
    (re.compile(r"out_(valid|ready|first|last|data)$"), "out_clk", "beam_"),
)


def say(message):
    print(f"wrapper: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def split(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_pins(path, macro):
    """Signal pins of the macro as (name, direction), in LEF order."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                     text, re.M | re.S)
    if not body:
        fail(f"{path} has no MACRO {macro}")
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body.group(1), re.M | re.S):
        name, block, end = match.groups()
        if end != name:
            fail(f"pin {name} ends as {end}")
        use = re.search(r"\bUSE\s+(\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", block)
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            fail(f"pin {name} has no INPUT or OUTPUT direction")
        pins.append((name, direction.group(1).lower()))
    if not pins:
        fail(f"MACRO {macro} in {path} has no signal pins")
    return pins


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = []
        self.wires = []

    def port(self, direction, name):
        base, index = split(name)
        known = self.ports.setdefault(base, [direction, set()])
        if known[0] != direction:
            fail(f"port {base} is both {known[0]} and {direction}")
        if index is not None:
            known[1].add(index)
        return name

    def declarations(self):
        lines = []
        for base, (direction, indices) in self.ports.items():
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            lines.append(f"  {direction} {width}{base};")
        return lines


def build(pins, module, macro):
    netlist = Netlist()
    connections = {}

    for name, direction in pins:
        if name in CLOCKS:
            if direction != "input":
                fail(f"clock pin {name} is not an input")
            connections[name] = netlist.port("input", name)
            continue

        wire = "block_" + re.sub(r"\W+", "_", name).strip("_")
        netlist.wires.append(f"  wire {wire};")
        connections[name] = wire
        base, index = split(name)
        suffix = f"[{index}]" if index is not None else ""
        stream = next(((clock, prefix + match.group(1)) for pattern, clock, prefix in STREAMS
                       if (match := pattern.match(base))), None)

        if stream:
            clock, outer = stream
            register = "r_" + wire[len("block_"):]
            if direction == "input":
                outer = netlist.port("input", outer + suffix)
                netlist.cells.append(f"  {FLOP} {register} (.CLK({clock}), .D({outer}), .QN({wire}));")
            else:
                outer = netlist.port("output", outer + suffix)
                netlist.cells.append(f"  {FLOP} {register} (.CLK({clock}), .D({wire}), .QN({outer}));")
            continue

        # Side pins pass through one buffer each way
        buffer = "b_" + wire[len("block_"):]
        outer = netlist.port(direction, "pad_" + base + suffix)
        if direction == "input":
            netlist.cells.append(f"  {BUFFER} {buffer} (.A({outer}), .Y({wire}));")
        else:
            netlist.cells.append(f"  {BUFFER} {buffer} (.A({wire}), .Y({outer}));")

    # Connect the block by whole buses, as its timing view declares them
    buses = {}
    for name, _ in pins:
        base, index = split(name)
        buses.setdefault(base, {})[index] = connections[name]
    instance = []
    for base, bits in buses.items():
        if None in bits:
            instance.append(f"    .{base}({bits[None]})")
        else:
            if sorted(bits) != list(range(len(bits))):
                fail(f"bus {base} has gaps")
            instance.append(f"    .{base}({{{', '.join(bits[i] for i in sorted(bits, reverse=True))}}})")

    lines = ["// Integration trial wrapper, written by flow/trial/wrapper.py from the block's abstract",
             f"module {module} ({', '.join(netlist.ports)});"]
    lines += netlist.declarations() + netlist.wires + netlist.cells
    lines += [f"  {macro} u_block (", ",\n".join(instance), "  );", "endmodule", ""]
    return "\n".join(lines), netlist


def main():
    parser = argparse.ArgumentParser(description="Write the integration trial's wrapper netlist")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="pse_top")
    parser.add_argument("--module", default="pse_trial")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_pins(args.lef, args.macro)
    names = dict(pins)
    for clock in CLOCKS:
        if clock not in names:
            fail(f"{args.macro} has no pin {clock}")
    text, netlist = build(pins, args.module, args.macro)
    with open(args.out, "w") as handle:
        handle.write(text)

    registers = sum(cell.startswith(f"  {FLOP} ") for cell in netlist.cells)
    buffers = len(netlist.cells) - registers
    say(f"{len(pins)} block pins, {registers} registers, {buffers} buffers, "
        f"{len(netlist.ports)} port names in {args.out}")


if __name__ == "__main__":
    main()
