#!/usr/bin/env python3
# Depth-bank map for memory test

import argparse
import csv
import os
import re
import sys
import textwrap

BANK = "fakeram7_128x64"
LAW = "fakeram_32x46"
PRESETS = "fakeram7_2048x39"
MACROS = (BANK, LAW, PRESETS)
TOP = "pse_top"
PARTITION = "pse_part"

COLUMNS = ["role", "channel", "partition", "local_channel", "quarter", "depth_first", "depth_last",
           "row_first", "row_last", "i_bits", "q_bits", "instance", "master", "x_um", "y_um", "orientation"]

# DEF orientations as x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
}
MATRICES = {matrix: name for name, matrix in ORIENTATIONS.items()}


class MapError(Exception):
    pass


def say(text):
    print(f"bank-map: {text}", flush=True)


def read(path):
    if not os.path.isfile(path):
        raise MapError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def need(pattern, text, where, what):
    match = re.search(pattern, text, flags=re.S)
    if not match:
        raise MapError(f"{where}: cannot find {what}")
    return match


# RTL

def rtl_modules(rtl_dir):
    modules = {}
    for name in sorted(os.listdir(rtl_dir)):
        if not name.endswith(".sv"):
            continue
        text = strip_comments(read(os.path.join(rtl_dir, name)))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = (os.path.join(rtl_dir, name), match.group(2))
    return modules


def package_constants(rtl_dir):
    text = strip_comments(read(os.path.join(rtl_dir, "pse_pkg.sv")))
    return {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def module_instances(body, known, where):
    """Instances of known modules with the generate loops around them."""
    loop = (r"for\s*\(\s*genvar\s+(?P<variable>\w+)\s*=\s*(?P<low>\w+)\s*;\s*\w+\s*<\s*(?P<high>\w+)\s*;"
            r"\s*\w+\s*\+\+\s*\)\s*begin\s*:\s*(?P<label>\w+)")
    names = "|".join(sorted(known, key=len, reverse=True))
    instance = r"\b(?P<master>" + names + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(?P<name>\w+)\s*\("
    events = re.compile(f"(?P<loop>{loop})|(?P<begin>\\bbegin\\b)|(?P<end>\\bend\\b)|(?P<inst>{instance})")
    if len(re.findall(r"\bgenvar\b", body)) != len(re.findall(loop, body)):
        raise MapError(f"{where}: a generate loop that this script cannot read")

    stack = []
    found = []
    for match in events.finditer(body):
        if match.group("loop"):
            stack.append(match.group("label", "variable", "low", "high"))
        elif match.group("begin"):
            stack.append(None)
        elif match.group("end"):
            if not stack:
                raise MapError(f"{where}: unbalanced begin and end")
            stack.pop()
        else:
            start = match.end()
            depth = 1
            position = start
            while depth:
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            loops = [frame for frame in stack if frame is not None]
            found.append((match.group("master"), match.group("name"), loops, body[start:position - 1]))
    return found


def expand(modules, constants, module, prefix, bindings, leaves):
    path, instances, _ = modules[module]

    def bound(token):
        if token.isdigit():
            return int(token)
        if token in constants:
            return constants[token]
        raise MapError(f"{path}: unknown loop bound {token}")

    for master, name, loops, ports in instances:
        if master not in MACROS and not modules[master][2]:
            continue
        combinations = [[]]
        for label, _, low, high in loops:
            combinations = [chosen + [(label, index)] for chosen in combinations
                            for index in range(bound(low), bound(high))]
        for chosen in combinations:
            here = prefix + [f"{label}[{index}]" for label, index in chosen] + [name]
            scope = dict(bindings)
            scope.update(chosen)
            scope[name] = ports
            if master in MACROS:
                leaves.append((".".join(here), master, scope))
            else:
                expand(modules, constants, master, here, scope, leaves)


def macro_holders(modules):
    """Read every module's instances and mark those with a macro below them."""
    known = set(modules) | set(MACROS)
    read_modules = {name: [path, module_instances(body, known, path), False]
                    for name, (path, body) in modules.items()}
    changed = True
    while changed:
        changed = False
        for entry in read_modules.values():
            holds = any(master in MACROS or read_modules[master][2] for master, _, _, _ in entry[1])
            if holds and not entry[2]:
                entry[2] = changed = True
    return read_modules


def rtl_rules(rtl_dir):
    """Read how the RTL places channels, depths, I and Q, and list its macros."""
    constants = package_constants(rtl_dir)
    for name in ("CHANNELS", "PARTITIONS", "DEPTH_W", "SUM_W", "WORD_W"):
        if name not in constants:
            raise MapError(f"pse_pkg.sv: no {name}")
    modules = rtl_modules(rtl_dir)
    for name in (TOP, PARTITION, "pse_accumulator", "pse_parser", "pse_delay_unit"):
        if name not in modules:
            raise MapError(f"{rtl_dir}: no module {name}")

    # Check that every bank access takes the bank from the top two depth bits and the row from the rest
    where, body = modules["pse_accumulator"]
    top_bit = constants["DEPTH_W"] - 1
    split = (top_bit, top_bit - 1, top_bit - 2, 0)
    selects = re.findall(r"bank_enable\[(\w+)\[(\d+):(\d+)\]\]", body)
    addresses = re.findall(r"bank_address\s*=\s*(\w+)\[(\d+):(\d+)\]", body)
    if not selects or len(selects) != len(addresses):
        raise MapError(f"{where}: bank selects and addresses do not pair up")
    for (select_name, high, low), (address_name, row_high, row_low) in zip(selects, addresses):
        if select_name != address_name or tuple(map(int, (high, low, row_high, row_low))) != split:
            raise MapError(f"{where}: bank {select_name}[{high}:{low}] with row {address_name}[{row_high}:{row_low}]")
    say(f"rule: {len(selects)} bank accesses select the bank by depth[{split[0]}:{split[1]}] "
        f"and the row by depth[{split[2]}:0]")

    # Follow I and Q from the add to the bank write
    i_slice = need(r"assign\s+sum_i\s*=\s*base\[(\d+):(\d+)\]", body, where, "the I sum").groups()
    q_slice = need(r"assign\s+sum_q\s*=\s*base\[(\d+):(\d+)\]", body, where, "the Q sum").groups()
    order = need(r"\bsum\s*<=\s*\{\s*(\w+)\s*,\s*(\w+)\s*\}", body, where, "the sum register").groups()
    need(r"write_word\s*<=\s*sum\s*;", body, where, "the write word")
    need(r"bank_write_data\s*=\s*write_word\s*;", body, where, "the bank write data")
    width = constants["SUM_W"]
    packed = {order[1]: (width - 1, 0), order[0]: (2 * width - 1, width)}
    i_bits = packed.get("sum_i")
    q_bits = packed.get("sum_q")
    if i_bits != tuple(map(int, i_slice)) or q_bits != tuple(map(int, q_slice)):
        raise MapError(f"{where}: the sum is written as I {i_bits} and Q {q_bits} but read as I {i_slice} and Q {q_slice}")
    say(f"rule: a word holds I in [{i_bits[0]}:{i_bits[1]}] and Q in [{q_bits[0]}:{q_bits[1]}]")

    # Check that each quarter enables its own bank and each channel takes its own sample
    where, body = modules[PARTITION]
    need(r"pse_sram_128x64\s+u_bank\s*\(.*?\.enable\s*\(\s*bank_enable\[q\]\s*\)", body, where, "the bank enable by quarter")
    need(r"sample:\s*in_sample_q\[32\s*\*\s*c\s*\+:\s*32\]", body, where, "the channel's sample")
    where, body = modules["pse_parser"]
    need(r"assign\s+group\s*=\s*head_data\[142:141\]", body, where, "the group field")
    need(r"send_valid\[group\]\s*=", body, where, "the send by group")
    say("rule: local channel c takes sample c of its partition, and the beat's group picks the partition")
    where, body = modules["pse_delay_unit"]
    need(r"assign\s+law_enable\[1\]\s*=[^;]*\bpop_channel\[1\]\s*;", body, where, "the law macro by channel[1]")

    # List every macro that the RTL elaborates
    leaves = []
    expand(macro_holders(modules), constants, TOP, [], {}, leaves)
    return constants, i_bits, q_bits, leaves


def rtl_map(rtl_dir):
    constants, i_bits, q_bits, leaves = rtl_rules(rtl_dir)
    local_channels = constants["CHANNELS"]
    rows = 1 << (constants["DEPTH_W"] - 2)
    banks = []
    others = []
    for path, master, scope in leaves:
        part = re.match(r"u_part(\d+)\.", path)
        if master == BANK and part:
            ports = scope[f"u_part{part.group(1)}"]
            partition = int(need(r"\.in_sample\s*\(\s*part_in_sample\[(\d+)\]\s*\)", ports, path,
                                 "the partition's sample input").group(1))
            channel = scope.get("g_channel")
            quarter = scope.get("g_quarter")
            if channel is None or quarter is None:
                raise MapError(f"{path}: a bank outside the channel and quarter loops")
            banks.append({
                "role": "depth bank",
                "channel": local_channels * partition + channel,
                "partition": partition,
                "local_channel": channel,
                "quarter": quarter,
                "depth_first": quarter * rows,
                "depth_last": quarter * rows + rows - 1,
                "row_first": 0,
                "row_last": rows - 1,
                "i_bits": f"{i_bits[0]}:{i_bits[1]}",
                "q_bits": f"{q_bits[0]}:{q_bits[1]}",
                "rtl": path,
                "master": master,
            })
        else:
            others.append({"role": other_role(path, master), "rtl": path, "master": master})
    banks.sort(key=lambda row: (row["channel"], row["quarter"]))
    others.sort(key=lambda row: ({LAW: 0, PRESETS: 1, BANK: 2}[row["master"]], row["rtl"]))
    say(f"RTL: {len(banks)} depth banks and {len(others)} other macros")
    return banks, others


def other_role(path, master):
    law = re.match(r"u_part(\d+)\..*g_law\[(\d+)\]", path)
    if master == LAW and law:
        partition, index = int(law.group(1)), int(law.group(2))
        first = 4 * partition + 2 * index
        return f"delay laws of channels {first} and {first + 1}"
    if master == PRESETS:
        return "presets"
    if master == BANK and "u_even_buffer" in path:
        return "merge buffer of the even channels"
    if master == BANK and "u_odd_buffer" in path:
        return "merge buffer of the odd channels"
    raise MapError(f"{path}: a {master} of no known role")


# Layout netlists

def netlist_modules(paths):
    modules = {}
    statement = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
    for path in paths:
        text = strip_comments(read(path))
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
            instances = []
            for master, name in statement.findall(match.group(2)):
                if master not in keywords:
                    instances.append((master.lstrip("\\"), name.lstrip("\\")))
            modules[match.group(1).lstrip("\\")] = instances
    return modules


def netlist_macros(modules, module, prefix, found):
    for master, name in modules[module]:
        if master in modules:
            netlist_macros(modules, master, prefix + [name], found)
        elif master in MACROS:
            found.append(("/".join(prefix + [name]), master))


# Layout DEFs

def read_def(path):
    text = read(path)
    units = int(need(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, path, "the units").group(1))
    area = need(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, path, "the die area").group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", area)]
    die = [min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)]
    section = need(r"\bCOMPONENTS\s+\d+\s*;(.*?)\bEND\s+COMPONENTS\b", text, path, "the components").group(1)
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        components[name.replace("\\", "")] = (master, place and (int(place.group(1)) / units,
                                                                  int(place.group(2)) / units, place.group(3)))
    return {"die": [value / units for value in die], "components": components}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def transform(orientation, x, y):
    a, b, c, d = ORIENTATIONS[orientation]
    return a * x + b * y, c * x + d * y


def footprint(orientation, width, height, x, y):
    """Box of a placed instance: DEF puts the lower left of the turned outline at (x, y)."""
    corners = [transform(orientation, cx, cy) for cx, cy in ((0, 0), (width, 0), (0, height), (width, height))]
    return (x, y, x + max(px for px, _ in corners) - min(px for px, _ in corners),
            y + max(py for _, py in corners) - min(py for _, py in corners))


def compose(outer, inner):
    a, b, c, d = ORIENTATIONS[outer]
    e, f, g, h = ORIENTATIONS[inner]
    return MATRICES[(a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)]


def place_in_top(part_place, part_size, part_die, box, orientation):
    """Carry a box and orientation from partition coordinates to the top."""
    part_x, part_y, part_orientation = part_place
    width, height = part_size
    corners = [transform(part_orientation, cx, cy) for cx, cy in ((0, 0), (width, 0), (0, height), (width, height))]
    low_x = min(px for px, _ in corners)
    low_y = min(py for _, py in corners)
    points = [transform(part_orientation, px - part_die[0], py - part_die[1])
              for px, py in ((box[0], box[1]), (box[2], box[3]))]
    x = part_x + min(px for px, _ in points) - low_x
    y = part_y + min(py for _, py in points) - low_y
    return x, y, compose(part_orientation, orientation)


def check_gds(path, rows, sizes):
    """Find each macro of the map in the merged GDS at the same corner and orientation."""
    import klayout.db as kdb

    if not os.path.isfile(path):
        raise MapError(f"missing file {path}")
    layout = kdb.Layout()
    layout.read(path)
    turns = {"r0": "N", "r90": "W", "r180": "S", "r270": "E", "m0": "FS", "m90": "FN", "m45": "FE", "m135": "FW"}
    placed = set()
    walk = kdb.RecursiveInstanceIterator(layout, layout.top_cell())
    while not walk.at_end():
        name = layout.cell(walk.inst_cell().cell_index()).name
        if name in sizes and name in MACROS:
            width, height = (round(value / layout.dbu) for value in sizes[name])
            place = walk.trans() * walk.inst_trans()
            box = kdb.Box(0, 0, width, height).transformed(place)
            placed.add((name, round(box.left * layout.dbu, 3), round(box.bottom * layout.dbu, 3),
                        turns[str(place).split()[0]]))
        walk.next()
    missing = [row["instance"] for row in rows
               if (row["master"], float(row["x_um"]), float(row["y_um"]), row["orientation"]) not in placed]
    if missing or len(placed) != len(rows):
        raise MapError(f"{path}: {len(placed)} macros, {len(missing)} map rows without a macro at their "
                       f"corner and orientation, first {missing[:3]}")
    say(f"GDS: every macro found at its corner and orientation in {path}")


def build(arguments):
    banks, others = rtl_map(arguments.rtl)

    # List the macros of the layout netlists
    modules = netlist_modules([arguments.top_netlist, arguments.part_netlist])
    for name in (TOP, PARTITION):
        if name not in modules:
            raise MapError(f"no module {name} in the layout netlists")
    found = []
    netlist_macros(modules, TOP, [], found)
    say(f"netlists: {len(found)} macros under {TOP}, "
        f"{sum(master == BANK for _, master in found)} of them {BANK}")
    by_path = {}
    for path, master in found:
        key = path.replace("/", ".")
        if key in by_path:
            raise MapError(f"two macros named {key} in the netlists")
        by_path[key] = (path, master)

    # Match the RTL map with the netlist, both ways
    errors = []
    mapped = {}
    for row in banks + others:
        hit = by_path.get(row["rtl"])
        if hit is None:
            errors.append(f"{row['rtl']} ({row['role']}) is not in the netlists")
        elif hit[1] != row["master"]:
            errors.append(f"{hit[0]} is a {hit[1]}, the RTL makes it a {row['master']}")
        else:
            row["instance"] = hit[0]
            mapped[hit[0]] = mapped.get(hit[0], 0) + 1
    for path, master in found:
        if mapped.get(path, 0) != 1:
            errors.append(f"{path} ({master}) is mapped {mapped.get(path, 0)} times")
    if errors:
        raise MapError(f"{len(errors)} map errors:\n  " + "\n  ".join(errors))
    say("netlists: every macro mapped exactly once")

    # Place every macro at the top
    top_def = read_def(arguments.top_def)
    part_def = read_def(arguments.part_def)
    sizes = lef_sizes(arguments.lef)
    part_size = (part_def["die"][2] - part_def["die"][0], part_def["die"][3] - part_def["die"][1])
    if arguments.part_lef:
        outline = lef_sizes([arguments.part_lef]).get(PARTITION)
        if outline is None or any(abs(a - b) > 0.0005 for a, b in zip(outline, part_size)):
            raise MapError(f"the partition's LEF outline {outline} differs from its die {part_size}")
    for row in banks + others:
        head, _, tail = row["instance"].partition("/")
        if tail:
            part = top_def["components"].get(head)
            inner = part_def["components"].get(tail)
            if part is None or part[0] != PARTITION or part[1] is None:
                raise MapError(f"{head} is not a placed {PARTITION} in {arguments.top_def}")
            if inner is None or inner[0] != row["master"] or inner[1] is None:
                raise MapError(f"{tail} is not a placed {row['master']} in {arguments.part_def}")
            if row["master"] not in sizes:
                raise MapError(f"no LEF size for {row['master']}")
            x, y, orientation = inner[1]
            box = footprint(orientation, *sizes[row["master"]], x, y)
            x, y, orientation = place_in_top(part[1], part_size, part_def["die"], box, orientation)
        else:
            component = top_def["components"].get(head)
            if component is None or component[0] != row["master"] or component[1] is None:
                raise MapError(f"{head} is not a placed {row['master']} in {arguments.top_def}")
            x, y, orientation = component[1]
        row.update({"x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "orientation": orientation})
    say(f"layouts: {len(banks) + len(others)} macros placed at the top")
    if arguments.gds:
        check_gds(arguments.gds, banks + others, sizes)
    return banks, others


def write_csv(path, banks, others):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        for row in banks + others:
            writer.writerow(row)
    say(f"wrote {path}: {len(banks)} bank rows, {len(others)} other macros")


def paragraph(text):
    return textwrap.wrap(text, width=90, break_on_hyphens=False) + [""]


def write_doc(path, banks, others, sources):
    channels = len({row["channel"] for row in banks})
    rows = banks[0]["row_last"] - banks[0]["row_first"] + 1
    lines = textwrap.wrap(f"Generated by scripts/bank_map.py through make bank-map from {', '.join(sources)}. "
                          "It is regenerated at each release, so change the script rather than this file.",
                          width=86, initial_indent=".. ", subsequent_indent="   ")
    lines += ["", "Depth-bank map", "==============", ""]
    lines += paragraph(
        f"The {channels} channels of ``pse_top`` keep their depth words in {len(banks)} banks of ``{BANK}``, "
        f"{len(banks) // channels} banks of {rows} rows for each channel. Depth d of a channel lies in row "
        f"d[6:0] of the bank that the table gives for d. The word holds the I sum in bits "
        f"[{banks[0]['i_bits']}] and the Q sum in bits [{banks[0]['q_bits']}]. Global channel 4p + k is "
        "local channel k of partition ``u_partp``.")
    lines += paragraph(
        "An instance path starts at ``pse_top``. The slash separates the top from the partition, and the "
        "dots and brackets after it belong to the partition's own flat instance name. A position is the "
        "lower-left corner of the placed macro at the top, in um, and the orientation is given in DEF "
        "terms. Both include the partition's own placement and orientation.")
    lines += paragraph(
        "You regenerate this page and the hand-off file ``build/bank_map/pse_bank_map.csv`` with "
        "``make bank-map``. It fails unless every macro that the RTL elaborates is in the layout netlists "
        "with the same master and is placed in the DEFs, every macro of the netlists is mapped exactly once, "
        "and the merged GDS holds each macro at the same corner and orientation. ``make bank-map-sim`` and "
        "``make bank-map-check`` then show in a simulation of the layout netlists that each word is written "
        "where the map puts it.")
    lines += ["Hand-off file", "-------------", ""]
    lines += paragraph("The CSV file holds one line for each bank, followed by one line for each other macro.")
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Column", "     - Contents"]
    for column, meaning in (
            ("role", "``depth bank``, or the use of another macro"),
            ("channel", "global channel, 0 to 15"),
            ("partition, local_channel", "partition p and local channel k of the channel"),
            ("quarter", "depth[8:7] of the depths in the bank"),
            ("depth_first, depth_last", "the depths that the bank holds"),
            ("row_first, row_last", "the rows that hold them, in the same order"),
            ("i_bits, q_bits", "the word bits of the I sum and the Q sum"),
            ("instance, master", "instance path and macro name"),
            ("x_um, y_um, orientation", "placement at the top")):
        lines += [f"   * - ``{column}``" if "," not in column else
                  "   * - " + ", ".join(f"``{name.strip()}``" for name in column.split(",")),
                  f"     - {meaning}"]
    lines += ["", "Depth banks", "-----------", "",
              ".. csv-table::",
              '   :header: "Channel", "Depths", "Instance", "x (um)", "y (um)", "Orientation"',
              "   :widths: 8, 12, 50, 10, 10, 10", ""]
    for row in banks:
        lines.append(f"   {row['channel']}, {row['depth_first']} to {row['depth_last']}, ``{row['instance']}``, "
                     f"{row['x_um']}, {row['y_um']}, {row['orientation']}")
    lines += ["", "Other macros", "------------", "",
              ".. csv-table::",
              '   :header: "Instance", "Macro", "x (um)", "y (um)", "Orientation", "Role"',
              "   :widths: 40, 16, 10, 10, 10, 24", ""]
    for row in others:
        lines.append(f"   ``{row['instance']}``, ``{row['master']}``, {row['x_um']}, {row['y_um']}, "
                     f"{row['orientation']}, {row['role']}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, for the macro sizes")
    parser.add_argument("--part-lef", help="the partition's LEF that the top places, to compare outlines")
    parser.add_argument("--gds", help="the top's merged GDS, to find each macro's place again")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--doc")
    arguments = parser.parse_args()

    try:
        banks, others = build(arguments)
    except MapError as error:
        print(f"bank-map: FAIL {error}")
        return 1
    write_csv(arguments.csv, banks, others)
    if arguments.doc:
        sources = [arguments.top_netlist, arguments.top_def, arguments.part_netlist, arguments.part_def]
        sources += [arguments.gds] if arguments.gds else []
        sources += [f"the RTL in {arguments.rtl}/"]
        write_doc(arguments.doc, banks, others, sources)
    say(f"PASS {len(banks)} banks of {len({row['channel'] for row in banks})} channels, "
        f"{len(others)} other macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
