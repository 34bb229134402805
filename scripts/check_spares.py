#!/usr/bin/env python3
# Spare-cell islands of a routed level

import argparse
import csv
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LVT, SLVT = "_ASAP7_75t_L", "_ASAP7_75t_SL"
MIX = {
    "INVx2_0": "INVx2" + LVT, "INVx2_1": "INVx2" + LVT,
    "NAND2x1_0": "NAND2x1" + LVT, "NAND2x1_1": "NAND2x1" + LVT,
    "NOR2x1_0": "NOR2x1" + LVT, "NOR2x1_1": "NOR2x1" + LVT,
    "AND2x2": "AND2x2" + LVT, "OR2x2": "OR2x2" + LVT, "AOI22x1": "AOI22x1" + LVT,
    "OAI22x1": "OAI22x1" + LVT, "XOR2x1": "XOR2x1" + LVT, "AO21x2": "AO21x2" + LVT,
    "BUFx8": "BUFx8" + LVT,
    "NAND2x2": "NAND2x2" + SLVT, "NOR2x2": "NOR2x2" + SLVT, "INVx4": "INVx4" + SLVT,
    "SDFHx1_0": "SDFHx1" + LVT, "SDFHx1_1": "SDFHx1" + LVT,
    "TIEHIx1": "TIEHIx1" + LVT, "TIELOx1": "TIELOx1" + LVT,
}
FLOPS = ("SDFHx1_0", "SDFHx1_1")
TIES = {"TIEHIx1": "H", "TIELOx1": "L"}
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PASSING = ("BUF", "HB", "INV", "CKINV")
RAILS = ("VDD", "VSS")
SHOWN = 10
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class LayoutError(Exception):
    pass


def say(text):
    print(f"spares: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_used(paths):
    """Spare cells that each fix uses, as {cell: (fix, function)}."""
    used, fixes = {}, {}
    for path in paths:
        fix = os.path.basename(os.path.dirname(os.path.abspath(path)))
        if fix in fixes:
            raise LayoutError(f"{path} and {fixes[fix]} are both lists of the fix {fix}")
        fixes[fix] = path
        if not os.path.isfile(path):
            raise LayoutError(f"missing used list {path}")
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
        if not rows or [field.strip() for field in rows[0]] != ["instance", "function"]:
            raise LayoutError(f"{path}: the first line must be instance,function")
        for number, row in enumerate(rows[1:], start=2):
            if not any(field.strip() for field in row):
                continue
            if len(row) != 2 or not row[0].strip() or not row[1].strip():
                raise LayoutError(f"{path} line {number}: want an instance and its function, read {row}")
            cell = plain(row[0].strip())
            if cell in used:
                raise LayoutError(f"{path} line {number}: {cell} is listed already, by {used[cell][0]}")
            used[cell] = (fix, row[1].strip())
    return used


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.pins = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"missing LEF {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    macro = Macro(words[1])
                    macros.setdefault(macro.name, macro)
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                    if macro.width is None:
                        raise LayoutError(f"{path}: {macro.name} has no SIZE")
                    macro = pin = None
                elif pin is None and words[0] == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["", ""]
                elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    field = 0 if words[0] == "DIRECTION" else 1
                    if not macro.pins[pin][field]:
                        macro.pins[pin][field] = words[1]
        if macro is not None:
            raise LayoutError(f"{path}: {macro.name} has no END")
    if not macros:
        raise LayoutError("no cells in the LEFs")
    return macros


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x, self.y = x, y
        self.orient = orient
        self.box = None


class Layout:
    def __init__(self, path, macros, text=None):
        if text is None:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise LayoutError(f"missing layout {path}")
            with open(path) as handle:
                text = handle.read()
        self.path = path
        self.macros = macros
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not design or not units:
            raise LayoutError(f"{path}: no DESIGN or UNITS line")
        self.design = design.group(1)
        self.units = int(units.group(1))
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.use = {}
        self.pin_net = {}
        self.rails = {}
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_ports(self.section(text, "PINS"))
        self.read_nets(self.section(text, "SPECIALNETS"), special=True)
        self.read_nets(self.section(text, "NETS"), special=False)

    def section(self, text, name):
        match = re.search(rf"^{name}\s+(\d+)\s*;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            raise LayoutError(f"{self.path}: no {name} section")
        statements = [statement.strip() for statement in match.group(2).split(";")]
        statements = [statement for statement in statements if statement]
        if len(statements) != int(match.group(1)):
            raise LayoutError(f"{self.path}: read {len(statements)} of {match.group(1)} {name}")
        return statements

    def read_components(self, statements):
        place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        unknown = set()
        for statement in statements:
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise LayoutError(f"{self.path}: cannot read component {statement[:80]}")
            name, master = words[1], words[2]
            found = place.search(statement)
            if found:
                status, x, y, orient = found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)
                if orient not in ORIENTS:
                    raise LayoutError(f"{self.path}: {plain(name)} has orientation {orient}")
            else:
                status, x, y, orient = "UNPLACED", 0, 0, "N"
            component = Component(name, master, status, x, y, orient)
            macro = self.macros.get(master)
            if macro is None:
                unknown.add(master)
            else:
                width, height = round(macro.width * self.units), round(macro.height * self.units)
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                component.box = (x, y, x + width, y + height)
            self.components[name] = component
        if unknown:
            raise LayoutError(f"{len(unknown)} masters in no LEF given: {', '.join(sorted(unknown)[:SHOWN])}")

    def read_ports(self, statements):
        for statement in statements:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                raise LayoutError(f"{self.path}: cannot read pin {statement[:80]}")
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            self.ports[words[1]] = direction.group(1) if direction else ""

    def read_nets(self, statements, special):
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for statement in statements:
            words = statement.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                raise LayoutError(f"{self.path}: cannot read net {statement[:80]}")
            name = words[1]
            rest = words[2] if len(words) > 2 else ""
            head = re.split(r"(?:^|\s)\+\s", rest, maxsplit=1)[0]
            use = re.search(r"\+\s*USE\s+(\w+)", rest)
            pins = [(owner, pin) for owner, pin in connection.findall(head) if owner != "*"]
            if special:
                for key in pins:
                    self.rails[key] = name
                continue
            self.nets[name] = pins
            self.use[name] = use.group(1) if use else "SIGNAL"
            for key in pins:
                self.pin_net[key] = name

    def pin_kind(self, owner, pin):
        """Direction and use of an instance pin, or of a port seen from inside."""
        if owner == "PIN":
            return ("OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"), "SIGNAL"
        macro = self.macros[self.components[owner].master]
        return tuple(macro.pins.get(pin, ("", "")))

    def drivers(self, net):
        return [key for key in self.nets.get(net, []) if self.pin_kind(*key)[0] == "OUTPUT"]

    def centre(self, name):
        box = self.components[name].box
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def um(self, value):
        return value / self.units


class Trace:
    def __init__(self, layout):
        self.layout = layout
        self.clocks = {}

    def back(self, net, through_gates=False):
        """Source port of a net as (port, problem, inversions, gates)."""
        inversions, gates, seen = 0, [], set()
        while net not in seen:
            seen.add(net)
            drivers = self.layout.drivers(net)
            if len(drivers) != 1:
                return None, f"net {plain(net)} has {len(drivers)} drivers", inversions, gates
            owner, pin = drivers[0]
            if owner == "PIN":
                return pin, None, inversions, gates
            master = self.layout.components[owner].master
            if master.startswith(PASSING) and pin == "Y":
                inversions += master.startswith(("INV", "CKINV"))
                net = self.layout.pin_net.get((owner, "A"))
            elif through_gates and master.startswith("ICG") and pin == "GCLK":
                gates.append(owner)
                net = self.layout.pin_net.get((owner, "CLK"))
            else:
                return None, f"comes from {plain(owner)} {pin} ({master})", inversions, gates
            if net is None:
                return None, f"{plain(owner)} has an open input", inversions, gates
        return None, f"loops at net {plain(net)}", inversions, gates

    def clock(self, flop):
        """Clock port of a flop and the clock gates on its branch."""
        net = self.layout.pin_net.get((flop, "CLK"))
        if net is None:
            return None, "CLK is open", []
        if net not in self.clocks:
            port, problem, inversions, gates = self.back(net, through_gates=True)
            if problem is None and inversions % 2:
                problem = f"is inverted {inversions} times"
            self.clocks[net] = (port, problem, gates)
        return self.clocks[net]


# Chains are walked from each scan_out port back to its scan_in port, so that every
# stage has exactly one driver to follow. A partition is crossed from its scan_out[k] pin
# to its scan_in[k] pin.
def trace_chain(layout, index, scan_in, scan_out):
    port = f"{scan_out}[{index}]"
    if layout.ports.get(port) != "OUTPUT":
        return None, f"chain {index}: no output port {port}", []
    net = layout.pin_net.get(("PIN", port))
    flops, crossed, seen = [], [], set()
    while net is not None:
        if net in seen:
            return None, f"chain {index}: loops at net {plain(net)}", flops
        seen.add(net)
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return None, f"chain {index}: net {plain(net)} has {len(drivers)} drivers", flops
        owner, pin = drivers[0]
        if owner == "PIN":
            if plain(pin) != f"{scan_in}[{index}]":
                return None, f"chain {index}: begins at port {plain(pin)}", flops
            flops.reverse()
            crossed.reverse()
            return crossed, None, flops
        component = layout.components[owner]
        macro = layout.macros[component.master]
        bus = re.fullmatch(rf"{scan_out}\[(\d+)\]", plain(pin))
        if component.master.startswith("SDF") and pin == "QN":
            flops.append(owner)
            net = layout.pin_net.get((owner, "SI"))
        elif component.master.startswith(PASSING) and pin == "Y":
            net = layout.pin_net.get((owner, "A"))
        elif not macro.kind.startswith("CORE") and bus:
            crossed.append(plain(owner))
            net = layout.pin_net.get((owner, pin.replace(scan_out, scan_in, 1)))
        else:
            return None, f"chain {index}: passes {plain(owner)} {pin} ({component.master})", flops
    return None, f"chain {index}: open after {len(flops)} flops", flops


def chain_list(text):
    chains = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.extend(range(int(first), int(last or first) + 1))
    return chains


def box_distance(point, box):
    x, y = point
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def nearest(layout, cells, islands):
    """Farthest cell from its nearest island as (distance, cell, island)."""
    worst = (-1.0, None, None)
    for name in cells:
        point = layout.centre(name)
        distance, island = min((box_distance(point, box), number) for number, box in islands.items())
        if distance > worst[0]:
            worst = (distance, name, island)
    return worst


class Check:
    def __init__(self, args):
        self.args = args
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        say(f"FAIL {text}")

    def fail_list(self, what, items):
        if items:
            shown = "; ".join(items[:SHOWN])
            more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
            self.fail(f"{len(items)} {what}: {shown}{more}")

    def run(self):
        args = self.args
        self.used, self.in_use = read_used(args.used), {}
        for path in args.used:
            fix = os.path.basename(os.path.dirname(os.path.abspath(path)))
            count = sum(entry[0] == fix for entry in self.used.values())
            say(f"used list of {fix}: {count} cells in {path}")
        say(f"reading {len(args.lef)} LEFs and {args.def_file}")
        macros = read_lefs(args.lef)
        layout = Layout(args.def_file, macros)
        self.layout = layout
        say(f"{layout.design}: {len(layout.components)} components, {len(layout.nets)} nets, "
            f"{len(layout.ports)} ports")

        self.islands = self.find_islands()
        if not self.islands:
            self.fail(f"{layout.design} has no spare islands")
            return
        self.check_listed()
        self.check_mix()
        self.check_distance()
        trace = Trace(layout)
        self.check_ties()
        self.report_used()
        self.check_flops(trace)
        if args.netlist:
            self.check_netlist()

    # Group the spare cells by island
    def find_islands(self):
        islands, wrong = {}, []
        for name, component in self.layout.components.items():
            match = SPARE_NAME.match(plain(name))
            if not match:
                continue
            number, suffix = match.groups()
            if len(number) < 2 or suffix not in MIX:
                wrong.append(plain(name))
                continue
            islands.setdefault(number, {})[suffix] = name
        self.fail_list("spare cells named outside spare_<island>_<cell> with a cell of the mix", wrong)
        return dict(sorted(islands.items(), key=lambda item: int(item[0])))

    # Every listed cell must be a spare of this level
    def check_listed(self):
        spares = {plain(name) for cells in self.islands.values() for name in cells.values()}
        names = {plain(name) for name in self.layout.components}
        strangers = []
        for cell, (fix, _) in sorted(self.used.items()):
            if cell in spares:
                continue
            where = "is not a spare cell" if cell in names else "is no cell"
            strangers.append(f"{cell}, listed by {fix}, {where} of {self.layout.design}")
        self.fail_list("listed cells that are no spare of this level", strangers)

    # Hold every island to the 20-cell mix, placed in one or two adjacent rows
    def check_mix(self):
        layout = self.layout
        self.complete = {}
        counts, area, unplaced = {}, 0.0, []
        say(f"{len(self.islands)} islands")
        for number, cells in self.islands.items():
            problems = []
            missing = [suffix for suffix in MIX if suffix not in cells]
            if missing:
                problems.append(f"lacks {', '.join(missing)}")
            for suffix, name in cells.items():
                component = layout.components[name]
                counts[component.master] = counts.get(component.master, 0) + 1
                macro = layout.macros[component.master]
                area += macro.width * macro.height
                if component.master != MIX[suffix]:
                    problems.append(f"{suffix} is {component.master}")
                if component.status == "UNPLACED":
                    unplaced.append(plain(name))
            placed = [layout.components[name] for name in cells.values() if layout.components[name].box]
            if len(placed) < len(cells):
                self.fail(f"island {number}: {len(cells) - len(placed)} cells not placed")
                continue
            box = (min(c.box[0] for c in placed), min(c.box[1] for c in placed),
                   max(c.box[2] for c in placed), max(c.box[3] for c in placed))
            rows = sorted({c.y for c in placed})
            height = max(c.box[3] - c.box[1] for c in placed)
            if len(rows) > 2 or (len(rows) == 2 and rows[1] - rows[0] != height):
                problems.append(f"spans rows at y {', '.join(f'{layout.um(y):.3f}' for y in rows)} um")
            where = (f"({layout.um(box[0]):.3f}, {layout.um(box[1]):.3f}) to "
                     f"({layout.um(box[2]):.3f}, {layout.um(box[3]):.3f}) um")
            if problems:
                self.fail(f"island {number} at {where}: {'; '.join(problems)}")
            else:
                say(f"island {number}: 20 cells of the mix at {where}")
            if not missing:
                self.complete[number] = box
        self.fail_list("spare cells not placed", unplaced)

        # List the cells by kind
        say(f"{'master':<22} {'cells':>6}")
        for master in sorted(counts):
            say(f"{master:<22} {counts[master]:>6}")
        say(f"{'total':<22} {sum(counts.values()):>6}, spare area {area:.2f} um2")

    # Distance from every logic cell to the nearest complete island
    def check_distance(self):
        layout, args = self.layout, self.args
        logic, unplaced = [], []
        for name, component in layout.components.items():
            macro = layout.macros[component.master]
            if not macro.kind.startswith("CORE") or component.master.startswith(PHYSICAL):
                continue
            if SPARE_NAME.match(plain(name)):
                continue
            if component.status == "UNPLACED":
                unplaced.append(plain(name))
                continue
            logic.append(name)
        self.fail_list("logic cells not placed", unplaced)
        if not self.complete:
            self.fail("no island holds every kind of spare cell, so no distance can be measured")
            return
        say(f"{len(logic)} logic cells, {len(self.complete)} complete islands")
        self.bound("logic cell", logic, args.max_distance)

        control = set()
        for pattern in args.control:
            matched = [name for name in logic if fnmatch.fnmatchcase(plain(name), pattern)]
            if not matched:
                self.fail(f"control pattern {pattern} matches no logic cell")
            else:
                say(f"control pattern {pattern}: {len(matched)} cells")
            control.update(matched)
        if control:
            self.bound("control cell", sorted(control), args.max_control_distance)

    def bound(self, what, cells, limit):
        layout = self.layout
        distance, cell, island = nearest(layout, cells, self.complete)
        distance = layout.um(distance)
        x, y = (layout.um(value) for value in layout.centre(cell))
        text = (f"farthest {what} {plain(cell)} ({layout.components[cell].master}) at ({x:.2f}, {y:.2f}) um "
                f"is {distance:.2f} um from island {island}, limit {limit:.1f} um")
        if distance > limit:
            self.fail(text)
        else:
            say(text)

    # Every spare input on its own island's tie, every gate output open, except in listed cells
    def check_ties(self):
        layout = self.layout
        owners = {}
        for number, cells in self.islands.items():
            for suffix, name in cells.items():
                owners[name] = number
        wrong, loaded, ties_out, unlisted, idle = [], [], [], [], []
        self.in_use = {}
        for number, cells in self.islands.items():
            ties = {}
            for suffix, pin in TIES.items():
                if suffix in cells:
                    net = layout.pin_net.get((cells[suffix], pin))
                    if net is not None:
                        ties[net] = suffix
            for suffix, name in cells.items():
                listed = plain(name) in self.used
                problems, uses = [], []

                # Sort each pin into a fault or a use
                if suffix in TIES:
                    net = layout.pin_net.get((name, TIES[suffix]))
                    outside = [f"drives {plain(owner)} {pin}" for owner, pin in layout.nets.get(net, [])
                               if owner != name and (owner == "PIN" or owners.get(owner) != number)]
                    uses.extend(outside)
                    if not listed:
                        ties_out.extend(f"{name} {use}" for use in outside)
                else:
                    macro = layout.macros[layout.components[name].master]
                    for pin, (direction, kind) in macro.pins.items():
                        if kind in ("POWER", "GROUND"):
                            continue
                        if direction == "OUTPUT":
                            found = self.flop_loads(name, pin) if suffix in FLOPS else self.loads(name, pin)
                            uses.extend(found)
                            if found and not listed and suffix not in FLOPS:
                                loaded.extend(f"{name} {use}" for use in found)
                            continue
                        if suffix in FLOPS and pin != "D":
                            continue
                        problem, logic = self.tie_problem(name, pin, ties, number, owners)
                        if suffix in FLOPS and problem is None and ties[layout.pin_net[(name, pin)]] != "TIELOx1":
                            problem, logic = "is on the TIEHIx1, not the TIELOx1", listed
                        if logic:
                            uses.append(f"{pin} {problem}")
                        if problem and not (listed and logic):
                            problems.append(f"{name} {pin} {problem}")
                wrong.extend(problems)

                # Hold the cell's use to the used lists
                if listed and not uses:
                    fix = self.used[plain(name)][0]
                    state = "every input on its tie, output open"
                    if suffix in TIES:
                        state = "drives only its island's spares"
                    idle.append(f"{name}, listed by {fix}, is not in use ({state})")
                elif listed:
                    self.in_use[name] = (number, suffix, uses)
                elif uses:
                    unlisted.append(f"{name} ({'; '.join(uses[:3])})")
        self.fail_list("spare inputs not on a tie cell of their own island", wrong)
        self.fail_list("spare gate outputs that drive something", loaded)
        self.fail_list("spare ties that drive more than their island's spares", ties_out)
        self.fail_list("spare cells in use but in no used list", unlisted)
        self.fail_list("listed spare cells that are not in use", idle)
        if not wrong and not loaded and not ties_out:
            free = f" outside the {len(self.in_use)} used cells" if self.in_use else ""
            say(f"every spare input{free} is on a tie of its own island, every gate output is open")

    # Report the used cells and what their islands have left
    def report_used(self):
        if not self.used:
            return
        say(f"{'used spare':<24} {'island':>6}  {'fix':<12} function")
        for name, (number, suffix, uses) in sorted(self.in_use.items(), key=lambda item: (int(item[1][0]), item[0])):
            fix, function = self.used[plain(name)]
            say(f"{plain(name):<24} {number:>6}  {fix:<12} {function}")
        touched = {}
        for name, (number, suffix, _) in self.in_use.items():
            touched.setdefault(number, []).append(suffix)
        for number in sorted(touched, key=int):
            used = sorted(touched[number])
            left = sorted(suffix for suffix in self.islands[number] if suffix not in used and suffix not in TIES)
            say(f"island {number}: {len(used)} used ({', '.join(used)}), {len(left)} left ({', '.join(left)})")

    def tie_problem(self, name, pin, ties, number, owners):
        """What keeps an input off its island's tie, and whether logic drives it instead."""
        layout = self.layout
        if (name, pin) in layout.rails:
            return f"is on the rail {layout.rails[(name, pin)]}", False
        net = layout.pin_net.get((name, pin))
        if net is None:
            return "is open", False
        if net in ties:
            return None, False
        if layout.use.get(net) in ("POWER", "GROUND") or net in RAILS:
            return f"is on the rail {plain(net)}", False
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return f"is on net {plain(net)} with {len(drivers)} drivers", False
        owner, _ = drivers[0]
        if owner in owners and layout.components[owner].master.startswith("TIE"):
            return f"is on the tie {plain(owner)} of island {owners[owner]}", False
        master = "port" if owner == "PIN" else layout.components[owner].master
        return f"is on net {plain(net)} driven by {plain(owner)} ({master})", True

    # A spare flop's output feeds its chain, so only loads off the chain count as use
    def flop_loads(self, name, pin):
        layout = self.layout
        net = layout.pin_net.get((name, pin))
        others = []
        for owner, other in layout.nets.get(net, []):
            if (owner, other) == (name, pin) or owner == "PIN":
                continue
            master = layout.components[owner].master
            if (master.startswith("SDF") and other == "SI") or (master.startswith(PASSING) and other == "A"):
                continue
            others.append(f"{plain(owner)} {other}")
        return [f"{pin} drives {len(others)} pins off the chain ({', '.join(others[:3])})"] if others else []

    def loads(self, name, pin):
        net = self.layout.pin_net.get((name, pin))
        if net is None:
            return []
        others = [f"{plain(owner)} {other}" for owner, other in self.layout.nets[net] if (owner, other) != (name, pin)]
        return [f"{pin} drives {len(others)} pins ({', '.join(others[:3])})"] if others else []

    # Spare flops: scan chain, scan enable and clock
    def check_flops(self, trace):
        layout, args = self.layout, self.args
        chain_of, chain_clocks, carriers = {}, {}, {}
        lengths = []
        for index in chain_list(args.chains):
            crossed, problem, flops = trace_chain(layout, index, args.scan_in, args.scan_out)
            if problem:
                self.fail(problem)
                continue
            lengths.append(len(flops))
            clocks = {}
            for flop in flops:
                chain_of[flop] = index
                if not SPARE_NAME.match(plain(flop)):
                    source = trace.clock(flop)[0]
                    clocks[source] = clocks.get(source, 0) + 1
            chain_clocks[index] = clocks
            for part in crossed:
                carriers.setdefault(part, []).append(str(index))
        for part, indices in carriers.items():
            say(f"{part} carries chains {', '.join(indices)} from its {args.scan_in} to its {args.scan_out} pins")
        if lengths:
            say(f"{len(lengths)} chains traced, {min(lengths)} to {max(lengths)} flops at this level")

        stray, placed = [], {}
        for number, cells in self.islands.items():
            for suffix in FLOPS:
                if suffix not in cells:
                    continue
                flop = cells[suffix]
                problems = []
                clock, problem, gates = trace.clock(flop)
                if problem:
                    problems.append(f"CLK {problem}")
                elif gates:
                    problems.append(f"CLK is gated by {plain(gates[0])}")

                enable = layout.pin_net.get((flop, "SE"))
                port, problem, inversions, _ = trace.back(enable) if enable else (None, "is open", 0, [])
                if problem or port != args.scan_enable or inversions % 2:
                    found = problem or f"comes from {port}" + (" inverted" if inversions % 2 else "")
                    problems.append(f"SE {found}, not from {args.scan_enable}")

                index = chain_of.get(flop)
                others = chain_clocks.get(index, {})
                domain = max(others, key=others.get) if others else clock
                if index is None:
                    problems.append("is on no traced scan chain")
                elif clock and domain != clock:
                    problems.append(f"is on {clock} but chain {index} is on {domain}")

                if problems:
                    stray.append(f"{flop} {', '.join(problems)}")
                else:
                    placed.setdefault((clock, index), []).append(flop)
        self.fail_list("spare flops off their clock, scan enable or chain", stray)
        for (clock, index), flops in sorted(placed.items(), key=lambda item: item[0][1]):
            say(f"chain {index} on {clock}: {len(flops)} spare flops, each with SE from {args.scan_enable}")

    # The netlist must hold the same spares, tied the same way
    def check_netlist(self):
        layout, path = self.layout, self.args.netlist
        if not os.path.isfile(path):
            self.fail(f"missing netlist {path}")
            return
        say(f"reading {path}")
        try:
            modules = netlist.read([path])
        except (netlist.NetlistError, ValueError, IndexError) as error:
            self.fail(f"cannot read {path}: {error}")
            return
        module = modules.get(layout.design)
        if module is None:
            self.fail(f"{path} has no module {layout.design}")
            return
        instances = {instance.name: instance for instance in module.instances
                     if SPARE_NAME.match(instance.name)}
        placed = {plain(name) for cells in self.islands.values() for name in cells.values()}
        problems = [f"{name} is in the netlist but not in the layout" for name in sorted(set(instances) - placed)]
        problems += [f"{name} is in the layout but not in the netlist" for name in sorted(placed - set(instances))]
        for number, cells in self.islands.items():
            ties = {}
            for suffix, pin in TIES.items():
                tie = instances.get(plain(cells.get(suffix, "")))
                if tie and tie.pins.get(pin):
                    ties[tie.pins[pin][0]] = suffix
            for suffix, name in cells.items():
                instance = instances.get(plain(name))
                if instance is None or suffix in TIES or plain(name) in self.used:
                    continue
                master = layout.components[name].master
                if instance.cell != master:
                    problems.append(f"{name} is {instance.cell} in the netlist and {master} in the layout")
                    continue
                for pin, (direction, use) in layout.macros[master].pins.items():
                    if direction != "INPUT" or use in ("POWER", "GROUND") or (suffix in FLOPS and pin != "D"):
                        continue
                    bits = instance.pins.get(pin) or ["open"]
                    if bits[0] not in ties:
                        problems.append(f"{name} {pin} is on {bits[0]} in the netlist, not on a tie of its island")
                    elif suffix in FLOPS and ties[bits[0]] != "TIELOx1":
                        problems.append(f"{name} D is on the TIEHIx1 in the netlist")
        self.fail_list("netlist differences", problems)
        if not problems:
            listed = f", apart from the {len(self.used)} listed cells," if self.used else ""
            say(f"the netlist holds the same {len(placed)} spare cells{listed} tied the same way")


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell islands of a routed level")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--netlist", help="the level's final netlist")
    parser.add_argument("--chains", required=True, help="scan chains of the level, as 0-7 or 0-36")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--max-distance", type=float, default=25.0, help="um, Manhattan")
    parser.add_argument("--control", action="append", default=[], metavar="PATTERN",
                        help="instance names of control logic")
    parser.add_argument("--max-control-distance", type=float, default=15.0, help="um, Manhattan")
    parser.add_argument("--used", action="append", default=[], metavar="FILE",
                        help="spare cells that a fix uses, as instance,function; the fix is the file's folder")
    args = parser.parse_args()

    check = Check(args)
    try:
        check.run()
    except LayoutError as error:
        check.fail(str(error))
    except Exception as error:
        check.fail(f"stopped on {type(error).__name__}: {error}")
    if check.failures:
        sys.exit(1)
    islands = len(check.islands)
    used = f", {len(check.in_use)} cells used by listed fixes" if check.used else ""
    say(f"PASS {check.layout.design}: {islands} islands of 20 cells, {2 * islands} spare flops on their chains{used}")


if __name__ == "__main__":
    main()
