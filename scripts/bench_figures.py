#!/usr/bin/env python3
# Bench figures on the final netlists

import argparse
import json
import os
import re
import subprocess
import sys


def fail(text):
    print(f"figures: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON that names the bench")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--test", default="workload")
    parser.add_argument("--limit", action="append", required=True, help="FIGURE=MAX, required in the log")
    parser.add_argument("--simulator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", help="judge this log instead of running the bench")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    limits = {}
    for item in arguments.limit:
        name, _, value = item.partition("=")
        limits[name] = int(value)
    os.makedirs(arguments.out, exist_ok=True)

    # Run the bench on the netlists in place of the RTL
    log = arguments.log
    if log is None:
        with open(arguments.design) as handle:
            design = json.load(handle)
        packages = [path for path in design["files"] if path.endswith("_pkg.sv")]
        bench = design["bench"]
        files = list(dict.fromkeys(packages + arguments.models + arguments.netlist + bench["files"]))
        for path in files:
            if not os.path.isfile(path):
                fail(f"missing file {path}")
        file_list = os.path.join(arguments.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write(f"--top {bench['top']}\n")
            handle.write("\n".join(files) + "\n")
        log = os.path.join(arguments.out, f"{arguments.test}.log")
        print(f"figures: {bench['top']} +test={arguments.test} on {' '.join(arguments.netlist)}, log {log}")
        command = f"{arguments.simulator} -f {file_list} +test={arguments.test} +period_ns=1.0"
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"bench timed out after {arguments.timeout} s")
        if status != 0:
            fail(f"bench exited with {status}")
    elif not os.path.isfile(log):
        fail(f"missing log {log}")

    # Read the figures and the verdict
    with open(log) as handle:
        lines = handle.read().splitlines()
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
            print(f"figures: {line.strip()}")
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if not verdict or verdict[-1] != "BENCH PASS":
        fail(f"bench verdict {verdict[-1] if verdict else 'missing'}")
    missing = [name for name in limits if name not in figures]
    if missing:
        fail(f"no FIGURE {' '.join(missing)} in {log}")
    summary = ", ".join(f"{name} {figures[name]} (limit {limits[name]})" for name in limits)
    over = [name for name in limits if figures[name] > limits[name]]
    if over:
        fail(f"{summary}, over at {' '.join(over)}")
    print(f"figures: PASS {summary}")


if __name__ == "__main__":
    main()
