#!/usr/bin/env python3
# Known control outputs after reset

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CONTROL = re.compile(r"(valid|ready|credit|idle|error|last)$")
RESET_CYCLES = 16
RUN_CYCLES = 400


def fail(text):
    print(f"reset: FAIL {text}")
    sys.exit(1)


def write_bench(path, module, controls):
    connections = []
    for port in module.ports:
        if port == "clk":
            connections.append("    .clk(clk)")
        elif port == "out_clk":
            connections.append("    .out_clk(out_clk)")
        elif port in ("rst_n", "out_rst_n"):
            connections.append(f"    .{port}(reset_n)")
        elif module.direction[port] == "input":
            connections.append(f"    .{port}('0)")
        elif port in controls:
            connections.append(f"    .{port}({port})")
        else:
            connections.append(f"    .{port}()")
    wires = "\n".join(f"  wire {port};\n  int unknown_{port} = 0;" for port in controls)
    checks = "\n".join(
        f"""    if ($isunknown({port})) begin
      if (unknown_{port} == 0) $display("reset: {port} is %b at %0t ps", {port}, $time);
      unknown_{port}++;
    end""" for port in controls)
    reports = "\n".join(
        f'    $display("reset: {port} unknown at %0d of %0d samples, now %b", unknown_{port}, samples, {port});'
        for port in controls)
    text = f"""// Reset bench for unknown control outputs
`timescale 1ns/1ps
module reset_x_tb;

  logic clk = 1'b0;
  logic out_clk = 1'b0;
  logic reset_n = 1'b0;
  logic checking = 1'b0;
  int samples = 0;
{wires}

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  // Core clock at 1.0 GHz, output clock at 750 MHz
  always #0.5 clk = ~clk;
  always #0.6665 out_clk = ~out_clk;

  // Sample every control output on both clocks once reset is released
  always @(negedge clk or negedge out_clk) begin
    if (checking) begin
      samples++;
{checks}
    end
  end

  // Hold both resets, release them and run
  initial begin
    repeat ({RESET_CYCLES}) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    checking = 1'b1;
    $display("reset: released at %0t ps", $time);
    repeat ({RUN_CYCLES}) @(posedge clk);
{reports}
    $display("reset: bench done");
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
        print(f"reset: applying {arguments.edit} to {netlists[0]}")
        subprocess.run([sys.executable, arguments.edit, netlists[0], edited], check=True)
        netlists[0] = edited

    # Find the control outputs
    print(f"reset: reading {' '.join(netlists)}")
    try:
        modules = netlist.read(netlists)
    except (netlist.NetlistError, ValueError, IndexError) as error:
        fail(f"netlist not read: {error}")
    if arguments.top not in modules:
        fail(f"no module {arguments.top}")
    top = modules[arguments.top]
    controls = [port for port in top.ports if top.direction.get(port) == "output" and CONTROL.search(port)]
    wide = [port for port in controls if top.width[port][0] is not None]
    if not controls or wide:
        fail(f"control outputs not found as single bits: {controls}")
    print(f"reset: control outputs {' '.join(controls)}")

    # Simulate from unknown registers
    bench = os.path.join(arguments.out, "reset_x_tb.sv")
    write_bench(bench, top, controls)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("--top reset_x_tb\n")
        for path in arguments.models + netlists + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    log = os.path.join(arguments.out, "sim.log")
    print(f"reset: {RESET_CYCLES} cycles in reset, then {RUN_CYCLES} cycles, log {log}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(f"{arguments.simulator} -f {file_list}", shell=True, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {arguments.timeout} s")
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("reset: "):
            print(line)
    if status != 0 or "reset: bench done" not in lines:
        print("\n".join(lines[-10:]))
        fail(f"simulation did not finish (exit {status})")

    # Judge the counts
    counts = {}
    for line in lines:
        match = re.match(r"reset: (\w+) unknown at (\d+) of (\d+) samples", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if sorted(counts) != sorted(controls):
        fail(f"results for {sorted(counts)}, expected {sorted(controls)}")
    unknown = [port for port in controls if counts[port]]
    if unknown:
        fail(f"{len(unknown)} of {len(controls)} control outputs unknown after reset: {' '.join(unknown)}")
    print(f"reset: PASS {len(controls)} of {len(controls)} control outputs known after reset")


if __name__ == "__main__":
    main()
