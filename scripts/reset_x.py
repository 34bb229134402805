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
CORE_LEAD_CYCLES = 4
CORE_PULSE_CYCLES = 6
RUN_CYCLES = 400
SET_BEATS = 4096
SET_LIMIT_CYCLES = 20000
UNKNOWN_STOP_SAMPLES = 1000
TRAFFIC_PORTS = ("in_valid", "in_ready", "in_data", "out_valid", "out_ready", "out_first", "out_last")

# Reset sequences from the all-unknown start
CASES = {
    "both": f"both resets low from the start for {RESET_CYCLES} clk cycles",
    "core": f"rst_n alone low for {CORE_PULSE_CYCLES} clk cycles after {CORE_LEAD_CYCLES}, out_rst_n high throughout",
}


def fail(text):
    print(f"reset: FAIL {text}")
    sys.exit(1)


def reset_sequence(case):
    if case == "both":
        return "0", f"""    repeat ({RESET_CYCLES}) @(posedge clk);
    @(negedge clk);
    core_reset_n = 1'b1;
    out_reset_n = 1'b1;"""
    return "1", f"""    repeat ({CORE_LEAD_CYCLES}) @(posedge clk);
    @(negedge clk);
    core_reset_n = 1'b0;
    $display("reset: rst_n falls at %0t ps", $time);
    repeat ({CORE_PULSE_CYCLES}) @(posedge clk);
    @(negedge clk);
    core_reset_n = 1'b1;"""


# One set of one angle through preset 0 after reset, with every output beat taken at once
# The output FIFO's read side shows at out_valid only once a beat crosses it. With idle
# inputs, every register behind an unknown read-side reset loads zero either way.
TRAFFIC = """
  localparam logic [38:0] ENTRY = {21'd0, 18'h10000};
  logic in_valid_drive = 1'b0;
  logic [143:0] in_data_drive = '0;
  int beats_out = 0;
  int firsts = 0;
  int lasts = 0;

  // Count the beats that leave, with out_ready held high
  always @(negedge out_clk) begin
    if (checking && out_valid === 1'b1) begin
      beats_out++;
      if (out_first === 1'b1) firsts++;
      if (out_last === 1'b1) lasts++;
    end
  end

  // Present a beat from a falling clk edge until a rising edge takes it
  task automatic send(logic [143:0] beat);
    bit taken;
    in_valid_drive = 1'b1;
    in_data_drive = beat;
    do begin
      taken = in_ready === 1'b1;
      @(negedge clk);
    end while (!taken);
    in_valid_drive = 1'b0;
  endtask

  task automatic send_set();
    logic [143:0] beat;

    // Write start 0 and slope 1.0 into all 256 entries of preset 0
    for (int channel = 0; channel < 16; channel++) begin
      for (int angle = 0; angle < 16; angle += 3) begin
        beat = '0;
        beat[143:140] = 4'b1001;
        beat[138:128] = 11'(channel * 16 + angle);
        beat[121:120] = angle == 15 ? 2'd1 : 2'd3;
        for (int k = 0; k < 3; k++) beat[39 * k +: 39] = ENTRY;
        send(beat);
      end
    end

    // Select preset 0, one angle from reset
    send({4'b1100, 140'd0});

    // Send 512 sample indices of four groups
    for (int index = 0; index < 512; index++) begin
      for (int group = 0; group < 4; group++) begin
        send({1'b0, 2'(group), 4'd0, 9'(index), 128'd0});
      end
    end
    $display("reset: set sent at %0t ps", $time);
  endtask
"""

TRAFFIC_RUN = f"""    fork
      send_set();
    join_none

    // Wait for the whole set, or stop once the outputs have long been unknown
    for (int cycle = 0; cycle < {SET_LIMIT_CYCLES} && beats_out < {SET_BEATS} && unknown_samples < {UNKNOWN_STOP_SAMPLES}; cycle++)
      @(posedge clk);
    repeat ({RUN_CYCLES}) @(posedge clk);
    $display("reset: %0d beats left, %0d with out_first, %0d with out_last", beats_out, firsts, lasts);"""


def write_bench(path, module, controls, case, traffic):
    connections = []
    for port in module.ports:
        if port == "clk":
            connections.append("    .clk(clk)")
        elif port == "out_clk":
            connections.append("    .out_clk(out_clk)")
        elif port == "rst_n":
            connections.append("    .rst_n(core_reset_n)")
        elif port == "out_rst_n":
            connections.append("    .out_rst_n(out_reset_n)")
        elif traffic and port in ("in_valid", "in_data"):
            connections.append(f"    .{port}({port}_drive)")
        elif traffic and port == "out_ready":
            connections.append("    .out_ready(1'b1)")
        elif module.direction[port] == "input":
            connections.append(f"    .{port}('0)")
        elif port in controls or (traffic and port == "out_first"):
            connections.append(f"    .{port}({port})")
        else:
            connections.append(f"    .{port}()")
    wires = "\n".join(f"  wire {port};\n  int unknown_{port} = 0;" for port in controls)
    if traffic and "out_first" not in controls:
        wires += "\n  wire out_first;"
    checks = "\n".join(
        f"""    if ($isunknown({port})) begin
      if (unknown_{port} == 0) $display("reset: {port} is %b at %0t ps", {port}, $time);
      unknown_{port}++;
      unknown_samples++;
    end""" for port in controls)
    reports = "\n".join(
        f'    $display("reset: {port} unknown at %0d of %0d samples, now %b", unknown_{port}, samples, {port});'
        for port in controls)
    start, sequence = reset_sequence(case)
    run = TRAFFIC_RUN if traffic else f"    repeat ({RUN_CYCLES}) @(posedge clk);"
    text = f"""// Reset bench for unknown control outputs
`timescale 1ns/1ps
module reset_x_tb;

  logic clk = 1'b0;
  logic out_clk = 1'b0;
  logic core_reset_n = 1'b{start};
  logic out_reset_n = 1'b{start};
  logic checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
{wires}
{TRAFFIC if traffic else ""}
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

  // Reset, release and run
  initial begin
{sequence}
    checking = 1'b1;
    $display("reset: released at %0t ps", $time);
{run}
{reports}
    $display("reset: bench done");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def simulate(arguments, top, controls, netlists, case):
    """Run one reset sequence and return its problems, none when every control output is known."""
    folder = os.path.join(arguments.out, case)
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "reset_x_tb.sv")
    write_bench(bench, top, controls, case, arguments.one_set)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("--top reset_x_tb\n")
        for path in arguments.models + netlists + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    log = os.path.join(folder, "sim.log")
    after = f"one set of {SET_BEATS} beats" if arguments.one_set else f"{RUN_CYCLES} cycles"
    print(f"reset: case {case}, {CASES[case]}, then {after}, log {log}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(f"{arguments.simulator} -f {file_list}", shell=True, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return [f"simulation timed out after {arguments.timeout} s"]
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("reset: "):
            print(line)
    if status != 0 or "reset: bench done" not in lines:
        print("\n".join(lines[-10:]))
        return [f"simulation did not finish (exit {status})"]

    # Judge the counts
    problems = []
    counts = {}
    for line in lines:
        match = re.match(r"reset: (\w+) unknown at (\d+) of (\d+) samples", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if sorted(counts) != sorted(controls):
        return [f"results for {sorted(counts)}, expected {sorted(controls)}"]
    unknown = [port for port in controls if counts[port]]
    if unknown:
        problems.append(f"{len(unknown)} of {len(controls)} control outputs unknown after reset: {' '.join(unknown)}")

    # Judge the set that crossed the output FIFO
    if arguments.one_set:
        found = [re.fullmatch(r"reset: (\d+) beats left, (\d+) with out_first, (\d+) with out_last", line)
                 for line in lines]
        found = [match for match in found if match]
        if len(found) != 1:
            problems.append("no count of output beats in the log")
        else:
            beats, firsts, lasts = (int(value) for value in found[0].groups())
            if (beats, firsts, lasts) != (SET_BEATS, 1, 1):
                problems.append(f"{beats} of {SET_BEATS} beats left, {firsts} with out_first and {lasts} with out_last")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="reset sequence, repeated for several (default both)")
    parser.add_argument("--one-set", action="store_true",
                        help="send one set through the top after reset and require all its beats to leave")
    parser.add_argument("--edit", help="script that edits a copy of the netlist first")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    cases = arguments.case or ["both"]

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

    # Check that the bench has the ports it drives
    if "core" in cases and top.direction.get("out_rst_n") != "input":
        fail(f"case core needs an input out_rst_n, which {arguments.top} does not have")
    missing = [port for port in TRAFFIC_PORTS if port not in top.direction]
    if arguments.one_set and (missing or top.bits("in_data") != [f"in_data[{bit}]" for bit in range(144)]):
        fail(f"{arguments.top} lacks the input and output ports of a set: {' '.join(missing) or 'in_data[143:0]'}")

    # Simulate each case from unknown registers
    failed = []
    for case in cases:
        problems = simulate(arguments, top, controls, netlists, case)
        for problem in problems:
            print(f"reset: case {case}: FAIL {problem}")
        if problems:
            failed.append(case)
        else:
            print(f"reset: case {case}: {len(controls)} of {len(controls)} control outputs known after reset")
    if failed:
        fail(f"{len(failed)} of {len(cases)} cases failed: {' '.join(failed)}")
    print(f"reset: PASS {len(controls)} of {len(controls)} control outputs known after reset, "
          f"case{'s' if len(cases) > 1 else ''} {' '.join(cases)}")


if __name__ == "__main__":
    main()
