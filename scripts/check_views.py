#!/usr/bin/env python3
# Top hand-off view check

import argparse
import math
import re
import sys

# Places are kept as whole numbers of 0.1 nm.
GRID = 10000

# A view's figure may differ from the layout's by this much plus this share of it.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

failures = []
constants = {}


def say(message):
    print(f"check-views: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def fault(message):
    failures.append(message)
    say(f"fault: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def to_grid(value):
    return round(float(value) * GRID)


def um(value):
    return f"{value / GRID:.4f}".rstrip("0").rstrip(".")


class Port:
    def __init__(self, direction, bits):
        self.direction = direction
        self.bits = bits

    def shape(self):
        if self.bits == {None}:
            return "1 bit"
        return f"[{max(self.bits)}:{min(self.bits)}]" if self.bits else "no bits"


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def add_bit(ports, name, direction, source):
    base, bit = bus_name(name)
    port = ports.setdefault(base, Port(direction, set()))
    if port.direction != direction:
        fault(f"{source}: {base} has bits of both directions")
    port.bits.add(bit)


def range_bits(text, where):
    widths, span = [], None
    for msb, lsb in re.findall(r"\[([^\]:]+):([^\]]+)\]", text or ""):
        try:
            high, low = (int(eval(part, {"__builtins__": {}}, dict(constants))) for part in (msb, lsb))
        except Exception:
            stop(f"{where}: cannot work out the range [{msb}:{lsb}]")
        widths.append(abs(high - low) + 1)
        span = (min(high, low), max(high, low))
    if not widths:
        return {None}
    if len(widths) == 1:
        return set(range(span[0], span[1] + 1))
    return set(range(math.prod(widths)))


# Ports of the RTL module and of the layout netlist

DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:(?:wire|logic|reg|var)\b)?\s*(?:signed\b\s*)?((?:\[[^\]]*\]\s*)*)(.*)")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_text(path, top):
    text = strip_comments(read(path))
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        stop(f"{path}: no module {top}")
    return match.group(1)


def declared_ports(declarations, source):
    ports = {}
    direction, bits = None, None
    for part in declarations:
        part = part.strip()
        if not part:
            continue
        match = DECLARATION.match(part)
        if match:
            direction = match.group(1)
            bits = range_bits(match.group(2), source)
            names = match.group(3)
        elif direction:
            names = part
        else:
            stop(f"{source}: cannot read the port declaration '{part[:60]}'")
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                stop(f"{source}: cannot read the port name '{name}'")
            ports[name] = Port(direction, set(bits))
    return ports


def read_constants(path):
    for name, value in re.findall(r"\b(?:localparam|parameter)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^;]+);",
                                  strip_comments(read(path))):
        if re.fullmatch(r"[\w\s()+\-*/]+", value):
            try:
                constants[name] = int(eval(value, {"__builtins__": {}}, dict(constants)))
            except Exception:
                pass


def rtl_ports(path, top):
    body = module_text(path, top)
    header = re.search(r"\(\s*((?:input|output|inout)\b.*?)\)\s*;", body, re.S)
    if not header:
        stop(f"{path}: no ANSI port list in module {top}")
    return declared_ports(header.group(1).split(","), path)


def netlist_ports(path, top):
    body = module_text(path, top)
    declarations = []
    for statement in body.split(";"):
        statement = statement.strip()
        if re.match(r"(input|output|inout)\b", statement):
            declarations.append(statement)
    if not declarations:
        stop(f"{path}: no port declarations in module {top}")
    ports = {}
    for statement in declarations:
        ports.update(declared_ports([statement], path))
    return ports


# LEF abstract

class Abstract:
    def __init__(self):
        self.size = None
        self.pins = {}
        self.obstructions = []


def lef_statements(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return [statement.split() for statement in text.split(";")]


def read_abstract(path, top):
    text = read(path)
    match = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not match:
        stop(f"{path}: no MACRO {top}")
    abstract = Abstract()
    pin, section, layer = None, None, None
    for words in lef_statements(match.group(1)):
        while words:
            key = words[0]
            if key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                abstract.pins[words[1]] = pin
                section, words = "pin", words[2:]
            elif key == "OBS":
                section, layer, words = "obs", None, words[1:]
            elif key == "PORT":
                layer, words = None, words[1:]
            elif key == "END":
                if section == "pin" and len(words) > 1 and words[1] in abstract.pins:
                    section = None
                    words = words[2:]
                elif section == "obs" and len(words) == 1:
                    section = None
                    words = []
                else:
                    words = words[1:]
            elif key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SHAPE", "ANTENNAGATEAREA",
                         "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "MUSTJOIN"):
                if key == "ORIGIN" and (to_grid(words[1]) or to_grid(words[2])):
                    stop(f"{path}: the abstract's origin is not 0 0")
                words = []
            elif key == "SIZE":
                abstract.size = (to_grid(words[1]), to_grid(words[3]))
                words = []
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1].lower()
                words = []
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
                words = []
            elif key == "LAYER":
                layer, words = words[1], words[2:]
            elif key in ("RECT", "POLYGON"):
                if layer is None or section not in ("pin", "obs"):
                    stop(f"{path}: a shape outside a pin port or obstruction")
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                points = [to_grid(value) for value in values]
                if key == "RECT":
                    if len(points) != 4:
                        stop(f"{path}: cannot read RECT {' '.join(words[1:])}")
                    rects = [(min(points[0], points[2]), min(points[1], points[3]),
                              max(points[0], points[2]), max(points[1], points[3]))]
                else:
                    rects = polygon_rects(list(zip(points[0::2], points[1::2])), path)
                for rect in rects:
                    if section == "pin":
                        pin["shapes"].append((layer, rect))
                    else:
                        abstract.obstructions.append((layer, rect))
                words = []
            else:
                stop(f"{path}: cannot read the statement '{' '.join(words)[:60]}'")
    if abstract.size is None:
        stop(f"{path}: no SIZE for {top}")
    return abstract


def lef_ports(abstract, path):
    ports, supplies = {}, []
    for name, pin in abstract.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        if pin["direction"] is None:
            stop(f"{path}: pin {name} has no direction")
        add_bit(ports, name, pin["direction"], path)
    return ports, supplies


# Rectilinear polygons as rectangles in vertical slabs

def polygon_rects(points, where):
    if len(points) < 4:
        stop(f"{where}: a polygon of {len(points)} points")
    edges = list(zip(points, points[1:] + points[:1]))
    if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
        stop(f"{where}: a polygon that is not rectilinear")
    xs = sorted({x for x, _ in points})
    rects = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        crossings = sorted(a[1] for a, b in edges if a[1] == b[1] and min(a[0], b[0]) < middle < max(a[0], b[0]))
        for low, high in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def def_outline(path):
    units, outline = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                break
            elif line.startswith("COMPONENTS"):
                stop(f"{path}: no DIEAREA ahead of the components")
        else:
            stop(f"{path}: no DIEAREA")
    if units is None:
        stop(f"{path}: no UNITS ahead of DIEAREA")
    points = [(x * GRID // units, y * GRID // units) for x, y in zip(values[0::2], values[1::2])]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        outline = [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    else:
        outline = polygon_rects(points, path)
    return outline


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(rect, rects):
    """Whether the union of rects covers rect, by the same slab cut."""
    xs = sorted({rect[0], rect[2]} | {x for r in rects for x in (r[0], r[2]) if rect[0] < x < rect[2]})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        reach = rect[1]
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < rect[3]:
            return False
    return True


# Technology: preferred direction and spacing of each routing layer

def read_layers(path):
    """Routing layers with their direction and spacing, and routing and cut layers from the bottom up."""
    layers, order = {}, []
    text = re.sub(r"#[^\n]*", " ", read(path))
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"\bTYPE\s+CUT\b", body):
            order.append(name)
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        order.append(name)
        direction = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)\b", body)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH\b[^;]*);", body)
        runs, rows = [0], []
        if table:
            runs = [to_grid(value) for value in table.group(1).split()]
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
                values = [to_grid(value) for value in row.split()]
                if len(values) != len(runs) + 1:
                    stop(f"{path}: cannot read the spacing table of {name}")
                rows.append((values[0], values[1:]))
        elif spacing:
            rows = [(0, [to_grid(spacing.group(1))])]
        if not direction or not rows:
            stop(f"{path}: layer {name} lacks a direction or spacing")
        layers[name] = {"direction": direction.group(1), "runs": runs, "rows": rows}
    if not layers:
        stop(f"{path}: no routing layer")
    return layers, order


def spacing(layer, width, run):
    """The spacing table's value for the wider shape's width and the length that the two run side by side."""
    needed = 0
    for low, values in layer["rows"]:
        if width >= low:
            needed = max(value for value, least in zip(values, layer["runs"]) if run >= least)
    return needed


def escape(rect, layer, way, outline, extent, blockers):
    """Depth of the pin inside the outline's edge, and what blocks a straight wire to it.

    The wire runs from the pin shape across the edge and on past the last shape of the
    abstract, so that a shape beyond the outline blocks it too.
    """
    x0, y0, x1, y1 = rect
    vertical = way in ("up", "down")
    low, high = (x0, x1) if vertical else (y0, y1)
    if vertical:
        column = [r for r in outline if r[0] < high and low < r[2]]
    else:
        column = [r for r in outline if r[1] < high and low < r[3]]
    if way == "up":
        depth = max([r[3] for r in column if r[3] > y1], default=y1) - y1
        lane = (x0, y1, x1, max(extent[3], y1))
    elif way == "down":
        depth = y0 - min([r[1] for r in column if r[1] < y0], default=y0)
        lane = (x0, min(extent[1], y0), x1, y0)
    elif way == "right":
        depth = max([r[2] for r in column if r[2] > x1], default=x1) - x1
        lane = (x1, y0, max(extent[2], x1), y1)
    else:
        depth = x0 - min([r[0] for r in column if r[0] < x0], default=x0)
        lane = (min(extent[0], x0), y0, x0, y1)
    if lane[0] == lane[2] or lane[1] == lane[3]:
        return depth, None
    wire = high - low
    for name, shape in blockers:
        shape_width = min(shape[2] - shape[0], shape[3] - shape[1])
        run = min(lane[3], shape[3]) - max(lane[1], shape[1]) if vertical else \
            min(lane[2], shape[2]) - max(lane[0], shape[0])
        gap = spacing(layer, max(wire, shape_width), max(run, 0))
        grown = (lane[0] - gap, lane[1], lane[2] + gap, lane[3]) if vertical else \
            (lane[0], lane[1] - gap, lane[2], lane[3] + gap)
        if overlaps(grown, shape):
            return depth, (name, shape)
    return depth, None


def check_reach(abstract, outline, layers, order, path):
    bounds = (min(r[0] for r in outline), min(r[1] for r in outline),
              max(r[2] for r in outline), max(r[3] for r in outline))
    if bounds != (0, 0) + abstract.size:
        fault(f"{path}: SIZE {um(abstract.size[0])} x {um(abstract.size[1])} is not the layout's outline "
              f"{um(bounds[2])} x {um(bounds[3])}")
    shapes = [(f"OBS {layer}", layer, rect) for layer, rect in abstract.obstructions]
    for name, pin in abstract.pins.items():
        shapes.extend((f"pin {name}", layer, rect) for layer, rect in pin["shapes"])
    outside = {}
    for name, layer, rect in shapes:
        if not covered(rect, outline):
            outside.setdefault((name, layer), []).append(rect)
    for (name, layer), rects in sorted(outside.items()):
        rect = rects[0]
        shapes_of = f"{len(rects)} shapes of" if len(rects) > 1 else "a shape of"
        reach = "reach" if len(rects) > 1 else "reaches"
        fault(f"{path}: {shapes_of} {name} on {layer} {reach} outside the outline, such as ({um(rect[0])} {um(rect[1])}) ({um(rect[2])} {um(rect[3])})")
    by_layer = {}
    for name, layer, rect in shapes:
        by_layer.setdefault(layer, []).append((name, rect))
    every = outline + [rect for _, _, rect in shapes]
    extent = (min(r[0] for r in every), min(r[1] for r in every), max(r[2] for r in every), max(r[3] for r in every))

    reached, buried, edges = 0, [], {}
    supplies = []
    for name, pin in sorted(abstract.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        if not pin["shapes"]:
            buried.append((name, "it has no shape"))
            continue
        best, blocked = None, None
        for layer_name, rect in pin["shapes"]:
            layer = layers.get(layer_name)
            if layer is None:
                stop(f"{path}: pin {name} is on {layer_name}, which is no routing layer")
            ways = ("up", "down") if layer["direction"] == "VERTICAL" else ("left", "right")
            own = f"pin {name}"
            others = [(other, shape) for other, shape in by_layer[layer_name] if other != own]
            for way in ways:
                length, blocker = escape(rect, layer, way, outline, extent, others)
                if blocker is None and (best is None or length < best[0]):
                    best = (length, way, layer_name)
                elif blocker is not None and (blocked is None or length < blocked[0]):
                    blocked = (length, way, layer_name, blocker)
        if best is None:
            length, way, layer_name, (other, shape) = blocked
            buried.append((name, f"{other} at ({um(shape[0])} {um(shape[1])}) ({um(shape[2])} {um(shape[3])}) "
                                 f"blocks the way {way} on {layer_name} from {um(length)} um inside the edge"))
        else:
            reached += 1
            key = (best[2], best[1], um(best[0]))
            edges[key] = edges.get(key, 0) + 1
    for (layer_name, way, length), count in sorted(edges.items()):
        say(f"reach: {count} pins on {layer_name} leave {way}, {length} um inside the edge")
    reasons = {}
    for name, reason in buried:
        reasons.setdefault(reason, []).append(name)
    for reason, names in reasons.items():
        shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
        fault(f"{path}: {len(names)} pin{'s' if len(names) > 1 else ''} cannot be reached from outside ({shown}): {reason}")
    say(f"reach: {reached} of {reached + len(buried)} signal pins reachable from outside the outline")

    # Supply pins are fed from above, through no obstruction on a higher layer
    for name in supplies:
        free = 0
        for layer_name, rect in abstract.pins[name]["shapes"]:
            if layer_name not in order:
                stop(f"{path}: supply pin {name} is on {layer_name}, which is no routing layer")
            above = order[order.index(layer_name) + 1:]
            if not any(layer in above and overlaps(rect, shape) for layer, shape in abstract.obstructions):
                free += 1
        if free:
            say(f"reach: supply pin {name} open from above on {free} of {len(abstract.pins[name]['shapes'])} shapes")
        else:
            fault(f"{path}: supply pin {name} is covered from above on every shape")


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|(\\\n)|([^\s(){}:;,"]+))', re.S)


def liberty_tokens(text, path):
    tokens, place = [], 0
    while place < len(text):
        match = TOKEN.match(text, place)
        if not match:
            if text[place:].strip():
                stop(f"{path}: cannot read Liberty text at offset {place}")
            break
        place = match.end()
        if match.group(2) is not None:
            tokens.append(("text", match.group(2)[1:-1]))
        elif match.group(3) is not None:
            tokens.append(("mark", match.group(3)))
        elif match.group(5) is not None:
            tokens.append(("word", match.group(5)))
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(read(path), path)
    place = 0

    def take():
        nonlocal place
        if place >= len(tokens):
            stop(f"{path}: the Liberty text ends inside a group")
        place += 1
        return tokens[place - 1]

    def body(group):
        nonlocal place
        while True:
            kind, value = take()
            if (kind, value) == ("mark", "}"):
                return group
            if kind == "mark":
                stop(f"{path}: unexpected '{value}' in group {group.kind}")
            name = value
            kind, value = take()
            if value == ":":
                values = []
                while True:
                    kind, value = take()
                    if value == ";":
                        break
                    values.append(value)
                group.attributes[name] = " ".join(values)
            elif value == "(":
                args = []
                while True:
                    kind, value = take()
                    if value == ")":
                        break
                    if value != ",":
                        args.append(value)
                kind, value = tokens[place] if place < len(tokens) else (None, None)
                if value == "{":
                    place += 1
                    group.groups.append(body(Group(name, args)))
                else:
                    if value == ";":
                        place += 1
                    group.attributes.setdefault(name, args)
            else:
                stop(f"{path}: cannot read '{name} {value}'")

    kind, value = take()
    if value != "library":
        stop(f"{path}: no library group")
    take()
    args = []
    while True:
        kind, value = take()
        if value == ")":
            break
        args.append(value)
    if take()[1] != "{":
        stop(f"{path}: no library body")
    return body(Group("library", args))


def liberty_cell(library, top, path):
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == top]
    if len(cells) != 1:
        stop(f"{path}: {len(cells)} cells named {top}")
    return cells[0]


def liberty_pins(library, cell, path):
    """Every bit pin with its direction, and the pin groups by name."""
    types = {}
    for group in library.find("type") + cell.find("type"):
        try:
            types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
        except (KeyError, ValueError, IndexError):
            stop(f"{path}: cannot read type {group.args}")
    ports, groups = {}, {}
    for pin in cell.find("pin"):
        add_bit(ports, pin.args[0], pin.attributes.get("direction"), path)
        groups[pin.args[0]] = pin
    for bus in cell.find("bus"):
        kind = bus.attributes.get("bus_type")
        if kind not in types:
            stop(f"{path}: bus {bus.args[0]} has no type")
        first, last = types[kind]
        direction = bus.attributes.get("direction")
        bits = bus.find("pin")
        for pin in bits:
            add_bit(ports, pin.args[0], pin.attributes.get("direction", direction), path)
            groups[pin.args[0]] = pin
        if not bits:
            for bit in range(min(first, last), max(first, last) + 1):
                add_bit(ports, f"{bus.args[0]}[{bit}]", direction, path)
        expected = set(range(min(first, last), max(first, last) + 1))
        if ports[bus.args[0]].bits != expected:
            fault(f"{path}: bus {bus.args[0]} holds bits other than its type's {first} to {last}")
    for port in ports.values():
        if port.direction is None:
            stop(f"{path}: a pin has no direction")
    return ports, groups


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def table_value(table, templates, point, path):
    template = table.args[0] if table.args else "scalar"
    values = [numbers(row) for row in table.attributes.get("values", [])]
    if not values:
        stop(f"{path}: a table without values")
    if template == "scalar":
        return values[0][0]
    if template not in templates:
        stop(f"{path}: unknown table template {template}")
    variables, indices = templates[template][0], dict(templates[template][1])
    for key in ("index_1", "index_2"):
        if key in table.attributes:
            indices[key] = numbers(" ".join(table.attributes[key]))
    axes = []
    for number, variable in enumerate(variables, 1):
        if variable not in point:
            stop(f"{path}: table variable {variable} has no value here")
        axes.append((indices.get(f"index_{number}"), point[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], [row[0] for row in values] if len(values) > 1 else values[0], axes[0][1])
    rows = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
    return interpolate(axes[0][0], rows, axes[0][1])


def interpolate(index, values, at):
    if len(index) != len(values):
        stop("a table's index and values differ in length")
    if len(index) == 1:
        return values[0]
    place = 0
    while place < len(index) - 2 and at > index[place + 1]:
        place += 1
    low, high = index[place], index[place + 1]
    return values[place] + (values[place + 1] - values[place]) * (at - low) / (high - low)


def liberty_units(library, path):
    time = library.attributes.get("time_unit", "")
    scale = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}.get(time.replace('"', ""))
    if scale is None:
        stop(f"{path}: cannot read time_unit {time}")
    load = library.attributes.get("capacitive_load_unit")
    if not load or len(load) != 2:
        stop(f"{path}: no capacitive_load_unit")
    cap = float(load[0]) * {"ff": 1.0, "pf": 1000.0}.get(load[1].lower(), math.nan)
    if math.isnan(cap):
        stop(f"{path}: cannot read capacitive_load_unit {load}")
    return scale, cap


def templates_of(library):
    templates = {}
    for group in library.find("lu_table_template"):
        variables = [group.attributes[key] for key in ("variable_1", "variable_2", "variable_3") if key in group.attributes]
        indices = {key: numbers(" ".join(group.attributes[key])) for key in ("index_1", "index_2", "index_3")
                   if key in group.attributes}
        templates[group.args[0]] = (variables, indices)
    return templates


def view_arcs(path, library, groups, load):
    """Setup, hold and clock-to-output figures of every pin, in ps, at zero slew and the given load."""
    time, cap = liberty_units(library, path)
    templates = templates_of(library)
    arcs, others = {}, {}
    for name, pin in groups.items():
        pin_cap = float(pin.attributes.get("capacitance", "0")) * cap
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "").strip('"')
            if kind in ("setup_rising", "hold_rising"):
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                for edge in ("rise", "fall"):
                    table = timing.find(f"{edge}_constraint")
                    if table:
                        value = table_value(table[0], templates, point, path) * time
                        arcs[(kind.split("_")[0], name, related, edge)] = value
            elif kind == "rising_edge":
                delay = "min" if "sdf_cond" in timing.attributes else "max"
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": (load + pin_cap) / cap}
                for edge in ("rise", "fall"):
                    table = timing.find(f"cell_{edge}")
                    if table:
                        value = table_value(table[0], templates, point, path) * time
                        arcs[("output", name, related, edge, delay)] = value
            else:
                others[kind] = others.get(kind, 0) + 1
    return arcs, others


# Router timing report of the layout's ports

def layout_arcs(path):
    arcs, clocks, done = {}, {}, False
    for line in read(path).splitlines():
        if not line.startswith("ports: "):
            continue
        words = line.split()[1:]
        kind = words[0] if words else ""
        if kind == "FAIL":
            stop(f"{path}: {line}")
        elif kind == "done":
            done = True
        elif kind == "corner" or (kind == "input" and len(words) == 3 and words[2] == "none"):
            continue
        elif kind == "clock" and len(words) == 5:
            clocks[words[1]] = words[2]
        elif kind in ("setup", "hold") and len(words) == 5 and words[4] == "none":
            continue
        elif kind in ("setup", "hold") and len(words) >= 6:
            arcs[(kind, words[1], words[2], words[3])] = float(words[4])
        elif kind == "output" and len(words) == 5 and words[4] == "none":
            continue
        elif kind == "output" and len(words) >= 7:
            arcs[("output", words[1], words[2], words[3], words[4])] = float(words[5])
        else:
            stop(f"{path}: cannot read '{line}'")
    if not done:
        stop(f"{path}: the timing run did not finish")

    # Name each arc by its clock's pin, as Liberty does
    return {key[:2] + (clocks.get(key[2], key[2]),) + key[3:]: value for key, value in arcs.items()}


def compare_timing(corner, view_path, view, layout_path, layout):
    say(f"timing {corner}: {view_path} against {layout_path}")
    rows = {}
    for key in sorted(set(view) | set(layout)):
        kind = key[0] if key[0] != "output" else f"clock-to-output {key[4]}"
        row = rows.setdefault((kind, bus_name(key[1])[0], key[2]), {"count": 0, "worst": None, "over": [], "lost": []})
        if key not in view or key not in layout:
            row["lost"].append((key, "view" if key not in view else "layout"))
            continue
        row["count"] += 1
        difference = view[key] - layout[key]
        allowed = TOLERANCE_PS + TOLERANCE_SHARE * abs(layout[key])
        if row["worst"] is None or abs(difference) > abs(row["worst"][0]):
            row["worst"] = (difference, key)
        if abs(difference) > allowed:
            row["over"].append((abs(difference) - allowed, difference, allowed, key))

    for (kind, base, clock), row in sorted(rows.items()):
        if row["worst"] is None:
            worst = "none"
        else:
            difference, key = row["worst"]
            worst = f"{difference:+.2f} ps ({key[1]} {key[3]}: view {view[key]:.2f}, layout {layout[key]:.2f})"
        arcs = f"{row['count']} arc{'' if row['count'] == 1 else 's'}"
        say(f"timing {corner}: {kind} of {base} against {clock}, {arcs}, worst view - layout {worst}")
        if row["over"]:
            _, difference, allowed, key = max(row["over"])
            fault(f"timing {corner}: {kind} of {base} against {clock}: {len(row['over'])} of {arcs} "
                  f"outside the tolerance, the farthest {key[1]} {key[3]}: view {view[key]:.2f} ps, "
                  f"layout {layout[key]:.2f} ps, off by {difference:+.2f} ps, allowed {allowed:.2f}")
        for side in ("view", "layout"):
            lost = [key for key, missing in row["lost"] if missing == side]
            if lost:
                names = ", ".join(f"{key[1]} {key[3]}" for key in lost[:4]) + (" and more" if len(lost) > 4 else "")
                fault(f"timing {corner}: {len(lost)} {kind} arcs of {base} against {clock} are missing from the "
                      f"{side} ({names})")


# Port lists side by side

def compare_ports(reference, name, ports):
    for port in sorted(set(reference) | set(ports)):
        if port not in ports:
            fault(f"{name}: port {port} of the RTL is missing")
        elif port not in reference:
            fault(f"{name}: port {port} is not in the RTL")
        elif ports[port].direction != reference[port].direction:
            fault(f"{name}: port {port} is {ports[port].direction}, the RTL's is {reference[port].direction}")
        elif ports[port].bits != reference[port].bits:
            fault(f"{name}: port {port} has {ports[port].shape()}, the RTL's has {reference[port].shape()}")


def main():
    parser = argparse.ArgumentParser(description="Check the top's hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--package", action="append", default=[], help="RTL package whose constants the ports use")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF, for the outline")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=LIB", required=True)
    parser.add_argument("--timing", action="append", default=[], metavar="CORNER=REPORT",
                        help="the router's port timing of the layout at that corner")
    parser.add_argument("--load", type=float, required=True, help="output load of the timing runs, fF")
    args = parser.parse_args()

    for path in args.package:
        read_constants(path)
    reference = rtl_ports(args.rtl, args.top)
    say(f"RTL {args.rtl}: {len(reference)} ports, {sum(len(p.bits) for p in reference.values())} bits")

    netlist = netlist_ports(args.netlist, args.top)
    say(f"netlist {args.netlist}: {len(netlist)} ports")
    compare_ports(reference, args.netlist, netlist)

    abstract = read_abstract(args.lef, args.top)
    ports, supplies = lef_ports(abstract, args.lef)
    say(f"LEF {args.lef}: {len(ports)} ports, supply pins {' '.join(supplies) or 'none'}, "
        f"{len(abstract.obstructions)} obstruction shapes")
    compare_ports(reference, args.lef, ports)

    outline = def_outline(args.layout)
    say(f"outline {args.layout}: {len(outline)} rectangles")
    check_reach(abstract, outline, *read_layers(args.tech_lef), args.lef)

    views = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        library = parse_liberty(path)
        cell = liberty_cell(library, args.top, path)
        ports, groups = liberty_pins(library, cell, path)
        say(f"Liberty {corner} {path}: {len(ports)} ports")
        compare_ports(reference, path, ports)
        views[corner] = (path, library, groups)

    for entry in args.timing:
        corner, _, path = entry.partition("=")
        if corner not in views:
            stop(f"no Liberty view given for corner {corner}")
        view_path, library, groups = views[corner]
        arcs, others = view_arcs(view_path, library, groups, args.load)
        if others:
            say(f"timing {corner}: arcs not compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(others.items())))
        compare_timing(corner, view_path, arcs, path, layout_arcs(path))

    if failures:
        say(f"FAIL {len(failures)} faults")
        sys.exit(1)
    say(f"PASS ports, pin reach and port timing at {', '.join(e.partition('=')[0] for e in args.timing) or 'no corner'} "
        f"within {TOLERANCE_PS:g} ps + {TOLERANCE_SHARE:.0%}")


if __name__ == "__main__":
    main()
