#!/usr/bin/env python3
# Hand-off set and its manifest

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
VT_LIBS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
KIT_SOURCE = "ASAP7 platform of OpenROAD-flow-scripts (flow/platforms/asap7), not in the set"


def say(message):
    print(f"handoff: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def destination(level, kind, tag):
    if kind == "gds":
        return f"{level}/{level}.gds"
    if kind == "netlist":
        return f"{level}/{level}.v"
    if kind == "lvs_netlist":
        return f"{level}/{level}_lvs.v"
    if kind == "lef":
        return f"{level}/{level}.lef"
    if kind in ("liberty", "spef"):
        if tag not in CORNER_NAMES:
            fail(f"{level} {kind}: unknown corner {tag}")
        return f"{level}/{level}_{CORNER_NAMES[tag]}.{'lib' if kind == 'liberty' else 'spef'}"
    if kind == "sdc":
        if tag not in ("func", "shift"):
            fail(f"{level} sdc: unknown mode {tag}")
        return f"{level}/{level}_{tag}.sdc"
    if kind == "spares":
        return f"{level}/{level}_spares.csv"
    if kind == "masks":
        return f"{level}/{level}_masks.csv"
    if kind == "bank_map":
        return "pse_bank_map.csv"
    if kind == "guide":
        return "integration.rst"
    fail(f"unknown view kind {kind}")


def spare_rows(level, path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
    if "instance" not in (reader.fieldnames or []) or "clock" not in reader.fieldnames:
        fail(f"{level} spare list {path} has no instance and clock columns")
    if not rows:
        fail(f"{level} spare list {path} lists no cells")
    return len(rows)


def mask_layers(level, path):
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    summary = [line for line in lines if line.startswith("# masks to be made again: ")]
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if len(summary) != 1 or not rows or "differs" not in rows[0]:
        fail(f"{level} mask list {path} has no layer rows or no summary line")
    return len(rows), summary[0][len("# masks to be made again: "):]


def git(root, *args):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def read_report(level, report):
    if not report or not os.path.isfile(report):
        return None
    try:
        with open(report) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        say(f"{level}: cannot read {report}: {error}")
        return None


def verdict(data, report, hashes, gds_source):
    """The level's sign-off verdict, if the run judged this GDS and every other view of the set it read."""
    found = data.get("verdict")
    if not found:
        return "missing", report
    if data.get("early"):
        found = f"{found} (early run)"
    judged = {os.path.normpath(path): digest for path, digest in data.get("inputs", {}).items()}
    other = sorted(path for path, digest in judged.items() if path in hashes and hashes[path] != digest)
    if other:
        return f"stale ({found} for another {', '.join(other)})", report
    if os.path.normpath(gds_source) not in judged:
        return f"unconfirmed ({found} for a run that lists no GDS of this level)", report
    return found, report


def netlist_masters(path):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
    return masters


def kit_views(kit, masters, levels):
    """Kit LEF, Liberty and GDS files that the set's netlists need, by name."""
    lef_dir, lib_dir, gds_dir = (os.path.join(kit, name) for name in ("lef", "lib/NLDM", "gds"))
    for folder in (lef_dir, lib_dir, gds_dir):
        if not os.path.isdir(folder):
            fail(f"missing kit folder {folder}")
    macros = {}
    for name in sorted(os.listdir(lef_dir)):
        if name.endswith(".lef"):
            with open(os.path.join(lef_dir, name)) as handle:
                for found in re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M):
                    macros.setdefault(found, name)
    techs = [name for name in os.listdir(lef_dir) if "_tech_" in name]
    if len(techs) != 1:
        fail(f"{lef_dir}: {len(techs)} technology LEFs")

    lefs, vts, rams = {techs[0]}, set(), set()
    for master in sorted(masters - set(levels)):
        if master not in macros:
            fail(f"{master} is in no kit LEF and no level of the set")
        lefs.add(macros[master])
        vt = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
        if vt:
            vts.add(vt.group(1))
        else:
            rams.add(master)
    views = [("lef", "-", f"lef/{name}") for name in sorted(lefs)]
    for vt in sorted(vts):
        stem = f"asap7sc7p5t_28_{vt}_"
        gds = [name for name in os.listdir(gds_dir) if name.startswith(stem) and name.endswith(".gds")]
        if len(gds) != 1:
            fail(f"{gds_dir}: {len(gds)} cell layouts for {VT_LIBS[vt]}")
        views.append(("gds", "-", f"gds/{gds[0]}"))
        for corner in CORNER_NAMES:
            libs = sorted(name for name in os.listdir(lib_dir)
                          if re.fullmatch(rf"asap7sc7p5t_[A-Z]+_{VT_LIBS[vt]}_{corner}_nldm_\d+\.lib(\.gz)?", name))
            if not libs:
                fail(f"{lib_dir}: no {VT_LIBS[vt]} Liberty at {corner}")
            views.extend(("liberty", corner, f"lib/NLDM/{name}") for name in libs)
    for ram in sorted(rams):
        lib = f"lib/NLDM/{ram}.lib"
        if not os.path.isfile(os.path.join(kit, lib)):
            fail(f"no Liberty for {ram} in the kit")
        views.append(("liberty", "TT", lib))
        if not os.path.isfile(os.path.join(gds_dir, f"{ram}.gds")):
            say(f"{ram} has no layout in the kit")
    return views


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off set and write its manifest")
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("LEVEL", "KIND", "TAG", "PATH"),
                        help="a view of a level; TAG is its corner, its mode or -")
    parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"),
                        help="the sign-off report of the run that gave the level's parasitics")
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"),
                        help="the level's final DEF, from which its parasitics must have been extracted")
    parser.add_argument("--kit", required=True, help="the run-time copy of the ASAP7 platform")
    args = parser.parse_args()

    commit = git(args.root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(args.root, "status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"dirty ({len(changed)} paths changed)"
    say(f"commit {commit}, tree {tree}")

    levels = sorted({level for level, *_ in args.view if level != "-"})
    reports = dict(args.report)
    layouts = dict(args.layout)
    rows, placed = [], set()
    for level, kind, tag, source in args.view:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            fail(f"missing {level} {kind} {tag}: {source}")
        if kind == "spares":
            say(f"{level}: {spare_rows(level, source)} spare cells listed")
        if kind == "masks":
            layers, masks = mask_layers(level, source)
            say(f"{level}: {layers} layers compared, masks to be made again: {masks}")
        target = destination(level, kind, tag)
        if target in placed:
            fail(f"{target} is given twice")
        placed.add(target)
        path = os.path.join(args.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if os.path.abspath(source) != os.path.abspath(path):
            shutil.copyfile(source, path)
        corner = tag if kind in ("liberty", "spef") else "-"
        mode = tag if kind == "sdc" else "-"
        rows.append({"file": target, "level": level, "view": kind, "corner": corner, "mode": mode,
                     "bytes": os.path.getsize(path), "sha256": sha256(path), "source": source})
        say(f"{target} from {source}")

    # Hold each level's parasitics to its layout, and read its verdict against its GDS
    # The sign-off report lists the layout that its run extracted, so parasitics from a run
    # on another layout, or from a run without a report, stop the set.
    verdicts = {}
    for level in levels:
        data = read_report(level, reports.get(level))
        if level not in layouts:
            fail(f"no layout given for {level}")
        layout = os.path.normpath(layouts[level])
        inputs = {os.path.normpath(path): digest for path, digest in (data or {}).get("inputs", {}).items()}
        extracted = inputs.get(layout)
        if extracted is None:
            fail(f"{level}: no sign-off report lists the layout {layout}, so its parasitics are of an unknown layout")
        if extracted != sha256(layout):
            fail(f"{level}: the parasitics come from a sign-off run on another version of {layout}")
        say(f"{level} parasitics: extracted from {layout} as it is now")
        gds = [row for row in rows if row["level"] == level and row["view"] == "gds"]
        if len(gds) != 1:
            fail(f"{level} has {len(gds)} GDS files")
        hashes = {os.path.normpath(row["source"]): row["sha256"] for row in rows}
        verdicts[level] = verdict(data, reports.get(level), hashes, gds[0]["source"])
        say(f"{level} sign-off: {verdicts[level][0]} ({verdicts[level][1]})")

    # List the logs of the set's own runs
    logs = os.path.join(args.out, "logs")
    if os.path.isdir(logs):
        for name in sorted(os.listdir(logs)):
            path = os.path.join(logs, name)
            placed.add(f"logs/{name}")
            rows.append({"file": f"logs/{name}", "level": "-", "view": "log", "corner": "-", "mode": "-",
                         "bytes": os.path.getsize(path), "sha256": sha256(path), "source": "this set's runs"})

    # Refuse anything in the folder that the manifest would not name
    for folder, _, names in os.walk(args.out):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), args.out)
            if relative not in placed and relative != "manifest.csv":
                fail(f"{relative} in {args.out} is no view of the set")

    masters = set()
    for row in rows:
        if row["view"] == "lvs_netlist":
            masters |= netlist_masters(os.path.join(args.out, row["file"]))
    if not masters:
        fail("no LVS netlist to take the kit views from")
    kit = kit_views(args.kit, masters, levels)

    columns = ["file", "level", "view", "corner", "mode", "bytes", "sha256", "in_set", "source",
               "commit", "tree", "signoff", "signoff_report"]
    manifest = os.path.join(args.out, "manifest.csv")
    with open(manifest, "w", newline="") as handle:
        writer = csv.DictWriter(handle, columns, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            found, report = verdicts.get(row["level"], ("-", "-"))
            writer.writerow(row | {"in_set": "yes", "commit": commit, "tree": tree,
                                   "signoff": found, "signoff_report": report})
        for kind, corner, name in kit:
            path = os.path.join(args.kit, name)
            writer.writerow({"file": f"platforms/asap7/{name}", "level": "kit", "view": kind, "corner": corner,
                             "mode": "-", "bytes": os.path.getsize(path), "sha256": sha256(path), "in_set": "no",
                             "source": KIT_SOURCE, "commit": "-", "tree": "-", "signoff": "-",
                             "signoff_report": "-"})

    total = sum(row["bytes"] for row in rows)
    say(f"wrote {manifest}: {len(rows)} files, {total / 1e6:.1f} MB, {len(kit)} kit views named")


if __name__ == "__main__":
    main()
