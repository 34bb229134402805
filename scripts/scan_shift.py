#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|CKBUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
PATTERN_MARGIN = 128


def fail(text):
    print(f"scan: FAIL {text}")
    sys.exit(1)


def port_index(bit):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


def trace(modules, top, out_bit):
    """Follow one chain back from a scan output to the scan input that feeds it."""
    stack = []
    module = modules[top]
    driver_maps = {}
    bit = out_bit
    length = 0
    inversions = 0
    flops = []
    scope = ""
    for _ in range(10_000_000):
        if module.name not in driver_maps:
            driver_maps[module.name] = netlist.drivers(module, modules)
        name = bit.split("[")[0]
        if module.direction.get(name) == "input":
            if not stack:
                return bit, length, inversions % 2, flops, None
            parent, instance, scope = stack.pop()
            index = module.bits(name).index(bit)
            bit = instance.pins[name][index]
            module = parent
            continue
        driver = driver_maps[module.name].get(bit)
        if driver is None:
            return None, length, inversions % 2, flops, f"{scope}{bit} has no driver"
        instance, pin, index = driver
        if instance == "assign":
            bit = pin
            continue
        if instance.cell in modules:
            child = modules[instance.cell]
            stack.append((module, instance, scope))
            scope = f"{scope}{instance.name}/"
            bit = child.bits(pin)[index]
            module = child
            continue
        if SCAN_FLOP.match(instance.cell):
            length += 1
            inversions += 1
            flops.append(scope + instance.name)
            bit = instance.pins["SI"][0]
        elif INVERTER.match(instance.cell):
            inversions += 1
            bit = instance.pins["A"][0]
        elif BUFFER.match(instance.cell):
            bit = instance.pins["A"][0]
        else:
            return None, length, inversions % 2, flops, f"{scope}{bit} is driven by {instance.cell} {scope}{instance.name}"
        if bit.startswith("1'b"):
            return None, length, inversions % 2, flops, f"chain is tied to {bit} after {length} flops"
    return None, length, inversions % 2, flops, "chain does not end"


def count_scan_flops(modules, name):
    module = modules[name]
    count = 0
    for instance in module.instances:
        if instance.cell in modules:
            count += count_scan_flops(modules, instance.cell)
        elif SCAN_FLOP.match(instance.cell):
            count += 1
    return count


def write_bench(path, module, chains, cycles):
    width = module.width["scan_in"]
    scan_width = abs(width[1] - width[0]) + 1
    connections = []
    for port in module.ports:
        if port in ("clk", "out_clk"):
            connections.append(f"    .{port}(clock)")
        elif port in ("test_mode", "scan_en", "rst_n", "out_rst_n"):
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_in":
            connections.append("    .scan_in(scan_in)")
        elif port == "scan_out":
            connections.append("    .scan_out(scan_out)")
        elif module.direction[port] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    count = len(chains)
    array = lambda values: "'{" + ", ".join(str(value) for value in values) + "}"
    text = f"""// Scan shift bench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int IN_BIT[CHAINS] = {array(chain['in'] for chain in chains)};
  localparam int OUT_BIT[CHAINS] = {array(chain['out'] for chain in chains)};
  localparam int LENGTH[CHAINS] = {array(chain['length'] for chain in chains)};
  localparam bit INVERTS[CHAINS] = {array(chain['inverts'] for chain in chains)};

  logic clock = 1'b0;
  logic [{scan_width - 1}:0] scan_in = '0;
  wire [{scan_width - 1}:0] scan_out;
  bit driven[CHAINS][$];
  int matched[CHAINS];
  int matched_inverse[CHAINS];
  int checked[CHAINS];
  logic [31:0] state[CHAINS];
  int failures = 0;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  // Shift at 100 MHz
  always #5 clock = ~clock;

  // Drive a pattern and compare each scan output one chain length later
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h1234_5678 + 32'h9e37 * chain;
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[OUT_BIT[chain]] === (driven[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) matched[chain]++;
          if (scan_out[OUT_BIT[chain]] === !(driven[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) matched_inverse[chain]++;
        end
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        driven[chain].push_back(state[chain][0]);
        scan_in[IN_BIT[chain]] = state[chain][0];
      end
      @(negedge clock);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain scan_in[%0d] to scan_out[%0d], %0d flops, inverting %0d: %0d of %0d bits match, %0d match inverted",
               IN_BIT[chain], OUT_BIT[chain], LENGTH[chain], INVERTS[chain], matched[chain], checked[chain], matched_inverse[chain]);
      if (matched[chain] != checked[chain] || checked[chain] == 0) failures++;
    end
    $display("scan: bench done, %0d chains failed", failures);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--chains", required=True, help="expected scan_in indices, such as 0-7 or 0-36")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit", help="script that edits a copy of the netlist first")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.models:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # Apply a bad case to a copy
    netlists = list(arguments.netlist)
    if arguments.edit:
        edited = os.path.join(arguments.out, "edited_" + os.path.basename(netlists[0]))
        print(f"scan: applying {arguments.edit} to {netlists[0]}")
        subprocess.run([sys.executable, arguments.edit, netlists[0], edited], check=True)
        netlists[0] = edited

    # Trace the chains in the netlist
    print(f"scan: reading {' '.join(netlists)}")
    try:
        modules = netlist.read(netlists)
    except (netlist.NetlistError, ValueError, IndexError) as error:
        fail(f"netlist not read: {error}")
    if arguments.top not in modules:
        fail(f"no module {arguments.top}")
    top = modules[arguments.top]
    first, last = (int(value) for value in arguments.chains.split("-"))
    expected = list(range(first, last + 1))
    if top.bits("scan_out") != [f"scan_out[{index}]" for index in range(len(top.bits("scan_out")))]:
        fail("scan_out is not a bus from bit 0")
    chains = []
    on_chains = set()
    broken = []
    for out_bit in top.bits("scan_out"):
        out_index = port_index(out_bit)
        if out_index not in expected:
            continue
        source, length, inverts, flops, problem = trace(modules, arguments.top, out_bit)
        if problem:
            print(f"scan: chain at {out_bit} is broken: {problem}")
            broken.append(out_bit)
            continue
        in_index = port_index(source)
        print(f"scan: {source} to {out_bit}, {length} flops, {'inverting' if inverts else 'not inverting'}")
        if in_index != out_index:
            print(f"scan: {out_bit} is fed from {source}, not scan_in[{out_index}]")
            broken.append(out_bit)
            continue
        if length == 0:
            print(f"scan: {out_bit} has no flop")
            broken.append(out_bit)
            continue
        repeated = on_chains.intersection(flops)
        if repeated:
            print(f"scan: {out_bit} shares {len(repeated)} flops with another chain")
            broken.append(out_bit)
        on_chains.update(flops)
        chains.append({"in": in_index, "out": out_index, "length": length, "inverts": inverts})
    missing = [index for index in expected if index not in {chain["out"] for chain in chains} and f"scan_out[{index}]" not in broken]
    if missing:
        fail(f"no scan output for chains {missing}")
    total = count_scan_flops(modules, arguments.top)
    print(f"scan: {len(on_chains)} of {total} scan flops lie on the {len(expected)} chains")
    if not chains:
        fail("no chain could be traced")

    # Shift through every traced chain in the simulator
    cycles = max(chain["length"] for chain in chains) + PATTERN_MARGIN
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    write_bench(bench, top, chains, cycles)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("--top scan_shift_tb\n")
        for path in arguments.models + netlists + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    log = os.path.join(arguments.out, "sim.log")
    print(f"scan: shifting {cycles} cycles through {len(chains)} chains, log {log}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(f"{arguments.simulator} -f {file_list}", shell=True, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {arguments.timeout} s")
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if line.startswith("scan: chain ")]
    for line in results:
        print(line)
    if status != 0 or not any(line.startswith("scan: bench done") for line in lines):
        print("\n".join(lines[-10:]))
        fail(f"simulation did not finish (exit {status})")
    if len(results) != len(chains):
        fail(f"{len(results)} chain results for {len(chains)} chains")
    bad = [line for line in results if not re.search(r": (\d+) of \1 bits match", line)]
    shortest = min(chain["length"] for chain in chains)
    longest = max(chain["length"] for chain in chains)
    summary = f"{len(chains) - len(bad)} of {len(expected)} chains shift, {shortest} to {longest} flops"
    if bad or broken or len(on_chains) != total:
        unchained = total - len(on_chains)
        fail(f"{summary}, {len(broken)} broken, {len(bad)} mismatched, {unchained} scan flops off every chain")
    print(f"scan: PASS {summary}")


if __name__ == "__main__":
    main()
