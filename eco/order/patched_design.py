#!/usr/bin/env python3
"""Design JSON of the patched copy: every file that a patch touches is taken from the copy."""
import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True, help="folder that holds the patched files")
    parser.add_argument("--bench-only", action="store_true",
                        help="take only the bench and the model from the copy, for the release's RTL")
    parser.add_argument("--then", action="append", default=[], metavar="RUN=TEST",
                        help="let the bench run RUN go on with TEST, to keep the count of runs")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    # Collect the files that the patches touch
    touched = set()
    for name in args.patches:
        with open(name) as handle:
            for line in handle:
                match = re.match(r"\+\+\+ b/(\S+)", line)
                if match:
                    touched.add(match.group(1))

    with open(args.design) as handle:
        design = json.load(handle)

    # Point at the copies and check that each touched file is named somewhere
    used = set()

    def moved(path, rtl=False):
        if rtl and args.bench_only:
            used.add(path)
            return path
        if path in touched:
            used.add(path)
            return f"{args.copy}/{path}"
        return path

    design["files"] = [moved(path, rtl=True) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    # Chain a new test behind an existing run
    plusargs = design["bench"]["plusargs"]
    for pair in args.then:
        run, test = pair.split("=")
        if f"+test={run}" not in plusargs:
            raise SystemExit(f"patched_design: no run +test={run} in {args.design}")
        plusargs[plusargs.index(f"+test={run}")] = f"+test={run} +then={test}"

    missing = touched - used
    if missing:
        raise SystemExit(f"patched_design: {', '.join(sorted(missing))} not in {args.design}")
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
