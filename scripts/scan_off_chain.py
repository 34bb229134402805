#!/usr/bin/env python3
# Flops left off the scan chains

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|CKBUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
GATE = re.compile(r"^(AND|NAND|OR|NOR)\d")
ASYNC_PINS = ("RESETN", "SETN", "RESET", "SET")
CONE_LIMIT = 500
LISTED_FAILURES = 50


def fail(text):
    print(f"off-chain: FAIL {text}")
    sys.exit(1)


class Design:
    """Leaf cells of the whole hierarchy on flat net names."""

    def __init__(self, modules, top):
        self.top = modules[top]
        self.cells = {}
        self.driver = {}
        self.walk(modules, self.top, "", {})
        self.inputs = {bit for port in self.top.ports if self.top.direction.get(port) == "input"
                       for bit in self.top.bits(port)}

    def walk(self, modules, module, scope, outer):
        def net(bit):
            return bit if bit.startswith("1'b") else outer.get(bit, scope + bit)

        for index, (left, right) in enumerate(module.assigns):
            self.add(f"{scope}assign{index}", "assign", {"A": [net(right)], "Y": [net(left)]}, ["Y"])
        for instance in module.instances:
            pins = {pin: [net(bit) for bit in bits] for pin, bits in instance.pins.items()}
            child = modules.get(instance.cell)
            if child is None:
                self.add(scope + instance.name, instance.cell, pins,
                         [pin for pin in pins if pin in netlist.OUTPUT_PINS])
                continue
            inner = {}
            for pin, bits in pins.items():
                inner.update(zip(child.bits(pin), bits))
            self.walk(modules, child, f"{scope}{instance.name}/", inner)

    def add(self, name, cell, pins, outputs):
        self.cells[name] = (cell, pins)
        for pin in outputs:
            for bit in pins[pin]:
                self.driver[bit] = (name, pin)

    def follow(self, bit, through_gates=False):
        """Trace a net back through buffers and inverters to what drives it."""
        for _ in range(1000):
            if bit.startswith("1'b"):
                return "constant", bit
            if bit not in self.driver:
                return ("port", bit) if bit in self.inputs else ("undriven", bit)
            name, pin = self.driver[bit]
            cell, pins = self.cells[name]
            if cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell):
                bit = pins["A"][0]
            elif through_gates and CLOCK_GATE.match(cell):
                bit = pins["CLK"][0]
            elif TIE.match(cell):
                return "constant", name
            elif FLOP.match(cell):
                return "flop", name
            else:
                return "logic", name
        return "loop", bit

    def cone(self, bit):
        """Registers, ports and other sources behind a net, through any logic cell."""
        leaves, seen, stack = set(), set(), [bit]
        while stack:
            kind, name = self.follow(stack.pop())
            if kind != "logic":
                leaves.add((kind, name))
                continue
            if name in seen:
                continue
            seen.add(name)
            if len(seen) > CONE_LIMIT:
                return None
            cell, pins = self.cells[name]
            if not re.search(r"_ASAP7_75t_", cell):
                leaves.add(("macro", name))
                continue
            stack.extend(bits[0] for pin, bits in pins.items() if pin not in netlist.OUTPUT_PINS)
        return leaves


def trace_chain(design, out_bit):
    """Scan flops from a scan output back to its scan input, or the reason it stops."""
    flops = []
    seen = set()
    bit = out_bit
    while True:
        kind, name = design.follow(bit)
        if kind == "port":
            return name, flops, None
        if kind != "flop" or not SCAN_FLOP.match(design.cells[name][0]):
            return None, flops, f"{bit} is driven by {kind} {name}"
        if name in seen:
            return None, flops, f"chain loops at {name}"
        seen.add(name)
        flops.append(name)
        bit = design.cells[name][1]["SI"][0]


class Judge:
    """Decide which flops are synchronizer stages."""

    def __init__(self, design, off_chain):
        self.design = design
        self.off_chain = set(off_chain)
        self.clocks = {}
        self.stages = {}

    def clock(self, flop):
        if flop not in self.clocks:
            kind, name = self.design.follow(self.design.cells[flop][1]["CLK"][0], through_gates=True)
            self.clocks[flop] = name if kind == "port" else f"no clock port ({kind} {name})"
        return self.clocks[flop]

    def cleared_from_port(self, flop):
        pins = self.design.cells[flop][1]
        for pin in ASYNC_PINS:
            if pin in pins:
                kind, name = self.design.follow(pins[pin][0])
                if kind == "port":
                    return name
        return None

    def source(self, flop, bit):
        """Describe an asynchronous source or an earlier stage at a net, else None."""
        kind, name = self.design.follow(bit)
        if kind == "port":
            return f"input {name}"
        if kind == "flop" and self.clock(name) != self.clock(flop):
            return f"{self.clock(name)} flop {name}"
        if kind == "flop" and name in self.stages:
            return f"stage {name}"
        return None

    def reset_term(self, flop, bit):
        """A synchronous reset: logic of the own clock that a reset synchronizer feeds."""
        leaves = self.design.cone(bit)
        if not leaves:
            return False
        flops = [name for kind, name in leaves if kind == "flop"]
        if any(kind not in ("flop", "port", "constant") for kind, _ in leaves):
            return False
        if flop in flops or any(self.clock(name) != self.clock(flop) for name in flops):
            return False
        return any(self.cleared_from_port(name) for name in flops)

    def data(self, flop):
        return self.design.cells[flop][1].get("D", ["no D pin"])[0]

    def classify(self, flop):
        """Return why a flop is a synchronizer stage, or None."""
        kind, name = self.design.follow(self.data(flop))
        cleared = self.cleared_from_port(flop)
        if kind == "constant" and cleared:
            return f"first stage of a reset synchronizer, D constant, cleared from input {cleared}"
        found = self.source(flop, self.data(flop))
        if found:
            return f"D from {found}"
        if kind != "logic" or not GATE.match(self.design.cells[name][0]):
            return None

        # Accept one gate that passes a source under a synchronous reset
        gate_pins = self.design.cells[name][1]
        inputs = [bits[0] for pin, bits in gate_pins.items() if pin not in netlist.OUTPUT_PINS]
        for position, data in enumerate(inputs):
            found = self.source(flop, data)
            others = inputs[:position] + inputs[position + 1:]
            if found and others and all(self.reset_term(flop, bit) for bit in others):
                return f"D from {found} through {self.design.cells[name][0]} {name} with a synchronous reset"
        return None

    def run(self):
        changed = True
        while changed:
            changed = False
            for flop in sorted(self.off_chain - set(self.stages)):
                reason = self.classify(flop)
                if reason:
                    self.stages[flop] = reason
                    changed = True

    def why_not(self, flop):
        kind, name = self.design.follow(self.data(flop))
        if kind == "logic":
            return f"D from logic {self.design.cells[name][0]} {name}"
        if kind == "flop":
            return f"D from {self.clock(name)} flop {name}, which is on a chain or not a stage"
        return f"D from {kind} {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True, help="expected scan_out indices, such as 0-7 or 0-36")
    parser.add_argument("--out", help="folder for an edited copy")
    parser.add_argument("--edit", help="script that edits a copy of the netlist first")
    arguments = parser.parse_args()

    for path in arguments.netlist:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # Apply a bad case to a copy
    netlists = list(arguments.netlist)
    if arguments.edit:
        if not arguments.out:
            fail("--edit needs --out")
        os.makedirs(arguments.out, exist_ok=True)
        edited = os.path.join(arguments.out, "edited_" + os.path.basename(netlists[0]))
        print(f"off-chain: applying {arguments.edit} to {netlists[0]}")
        subprocess.run([sys.executable, arguments.edit, netlists[0], edited], check=True)
        netlists[0] = edited

    # Flatten the hierarchy
    print(f"off-chain: reading {' '.join(netlists)}")
    try:
        modules = netlist.read(netlists)
    except (netlist.NetlistError, ValueError, IndexError) as error:
        fail(f"netlist not read: {error}")
    if arguments.top not in modules:
        fail(f"no module {arguments.top}")
    design = Design(modules, arguments.top)
    flops = sorted(name for name, (cell, _) in design.cells.items() if FLOP.match(cell))
    print(f"off-chain: {len(design.cells)} leaf cells, {len(flops)} flops")

    # Trace every chain from its scan output
    first, last = (int(value) for value in arguments.chains.split("-"))
    on_chains = set()
    broken = 0
    for index in range(first, last + 1):
        out_bit = f"scan_out[{index}]"
        if out_bit not in design.driver:
            print(f"off-chain: {out_bit} is not driven")
            broken += 1
            continue
        source, chain, problem = trace_chain(design, out_bit)
        if problem or source != f"scan_in[{index}]":
            print(f"off-chain: chain at {out_bit} not traced: {problem or f'fed from {source}'}")
            broken += 1
            continue
        on_chains.update(chain)
    off_chain = [flop for flop in flops if flop not in on_chains]
    print(f"off-chain: {len(on_chains)} flops on {last - first + 1 - broken} traced chains, {len(off_chain)} off them")

    # Judge each flop off the chains
    judge = Judge(design, off_chain)
    judge.run()
    others = [flop for flop in off_chain if flop not in judge.stages]
    for flop in off_chain:
        if flop in judge.stages:
            print(f"off-chain: {judge.clock(flop)} {flop}: {judge.stages[flop]}")
    for flop in others[:LISTED_FAILURES]:
        print(f"off-chain: {judge.clock(flop)} {flop}: not a synchronizer stage, {judge.why_not(flop)}")
    if len(others) > LISTED_FAILURES:
        print(f"off-chain: {len(others) - LISTED_FAILURES} more flops that are not synchronizer stages")

    # Count them by clock
    clocks = sorted({judge.clock(flop) for flop in flops})
    total = Counter(judge.clock(flop) for flop in off_chain)
    staged = Counter(judge.clock(flop) for flop in judge.stages)
    for clock in clocks:
        print(f"off-chain: {clock}: {total[clock]} flops off the chains, {staged[clock]} of them synchronizer stages")
    summary = ", ".join(f"{clock} {total[clock]}" for clock in clocks)
    unclocked = [flop for flop in flops if judge.clock(flop).startswith("no clock port")]
    if unclocked:
        fail(f"{len(unclocked)} flops have no clock traced to an input, such as {unclocked[0]}")
    if broken:
        fail(f"{broken} chains not traced, {len(off_chain)} flops off the chains ({summary})")
    if others:
        fail(f"{len(others)} of {len(off_chain)} flops off the chains are not synchronizer stages ({summary})")
    print(f"off-chain: PASS {len(off_chain)} flops off the chains, all synchronizer stages ({summary})")


if __name__ == "__main__":
    main()
