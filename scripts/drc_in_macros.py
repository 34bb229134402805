#!/usr/bin/env python3
# DRC markers on the partitions' SRAM abstracts

import argparse
import collections
import re
import sys

import klayout.db as db

# Every place is kept in whole quarter nanometres, the GDS unit of the kit.
GRID = 4000

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}

# The deck reads drawn metal, and sign-off adds the pin datatype to it.
DATATYPES = (0, 251)


def say(message):
    print(f"drc-macros: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def to_grid(value, where):
    scaled = float(value) * GRID
    if abs(scaled - round(scaled)) > 1e-3:
        fail(f"{where}: {value} um is off the 0.25 nm grid")
    return round(scaled)


def um(value):
    return f"{value / GRID:.4f}".rstrip("0").rstrip(".")


def show(box):
    return f"({um(box[0])} {um(box[1])}) ({um(box[2])} {um(box[3])})"


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


class Place:
    """A DEF placement: frame point (x, y) goes to (a x + b y + dx, c x + d y + dy)."""

    def __init__(self, matrix, shift):
        self.matrix, self.shift = matrix, shift

    @classmethod
    def of(cls, orient, x, y, width, height):
        if orient not in ORIENTATIONS:
            fail(f"unknown orientation {orient}")
        turned = cls(ORIENTATIONS[orient], (0, 0)).box((0, 0, width, height))
        return cls(ORIENTATIONS[orient], (x - turned[0], y - turned[1]))

    def point(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y + self.shift[0], c * x + d * y + self.shift[1]

    def box(self, box):
        (x0, y0), (x1, y1) = self.point(box[0], box[1]), self.point(box[2], box[3])
        return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def then(self, outer):
        a, b, c, d = self.matrix
        p, q, r, s = outer.matrix
        return Place((p * a + q * c, p * b + q * d, r * a + s * c, r * b + s * d), outer.point(*self.shift))

    def inverse(self):
        a, b, c, d = self.matrix
        back = Place((a, c, b, d), (0, 0))
        x, y = back.point(*self.shift)
        return Place(back.matrix, (-x, -y))


def macro_shapes(paths, layer):
    """{master: (size, signal rectangles, supply rectangles)} on one layer, each rectangle with its pin name."""
    macros = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", read(path), re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not size:
                fail(f"{path}: {name} has no SIZE")
            origin = re.search(r"^\s*ORIGIN (\S+) (\S+)", body, re.M)
            if origin and (float(origin.group(1)) or float(origin.group(2))):
                fail(f"{path}: {name} has an origin away from 0 0, which this check does not map")
            signal, supply = [], []
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"\bUSE (\w+)", pin_body)
                shapes = supply if use and use.group(1) in ("POWER", "GROUND") else signal
                current = None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        current = words[1]
                    elif current == layer and words[:1] == ["POLYGON"]:
                        fail(f"{path}: pin {pin} of {name} has a polygon on {layer}")
                    elif current == layer and words[:1] == ["RECT"]:
                        shapes.append((pin, tuple(to_grid(value, f"{path} {name} {pin}") for value in words[1:5])))
            width, height = (to_grid(value, f"{path} {name}") for value in size.groups())
            macros[name] = ((width, height), signal, supply)
    if not macros:
        fail(f"no macro in {' '.join(paths)}")
    return macros


def components(path, masters):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or GRID % int(units.group(1)):
        fail(f"{path} has no units that divide {GRID} per um")
    scale = GRID // int(units.group(1))
    found = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master in masters:
            found.append((name.replace("\\", ""), master, int(x) * scale, int(y) * scale, orient))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    return found, die and [int(value) * scale for value in die.groups()], design and design.group(1)


def gaps(signal, supply, widest):
    """{edge: (pin, rail, side, gap)} for the facing ends of a pin and a supply shape on one track."""
    edges = {}
    for pin, box in signal:
        for rail, other in supply:
            low, high = max(box[1], other[1]), min(box[3], other[3])
            if low >= high:
                continue
            if 0 < other[0] - box[2] < widest:
                gap = (box[2], low, other[0], high)
            elif 0 < box[0] - other[2] < widest:
                gap = (other[2], low, box[0], high)
            else:
                continue
            pin_x, rail_x = (gap[0], gap[2]) if gap[0] == box[2] else (gap[2], gap[0])
            edges[(pin_x, low, pin_x, high)] = ((pin, box), (rail, other), "pin", gap)
            edges[(rail_x, low, rail_x, high)] = ((pin, box), (rail, other), "rail", gap)
    return edges


def on_abstract(rule, args, local, facing, rails):
    if rule == args.gap_rule:
        if local in facing:
            return facing[local]
        # A marker shorter than the gap, or on metal set back inside the rail from its start
        if local[0] != local[2]:
            return None
        for (pin, box), (rail, other), side, gap in facing.values():
            if side != "pin" or not (gap[1] <= local[1] and local[3] <= gap[3]):
                continue
            pin_x = gap[0] if box[2] == gap[0] else gap[2]
            if local[0] == pin_x:
                return (pin, box), (rail, other), "pin", gap
            if other[0] < local[0] < other[2] and abs(local[0] - pin_x) < to_grid(args.gap_under, "--gap-under"):
                return (pin, box), (rail, other), "rail", gap
        return None
    if local[0] != local[2]:
        return None
    for rail, box in rails.get((local[1], local[3]), []):
        if box[0] <= local[0] <= box[2]:
            return (rail, box), "end" if local[0] in (box[0], box[2]) else "inside"
    return None


class Metal:
    """The layout's metal on one layer as the deck sees it."""

    def __init__(self, path, top_name, part_name, layer):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {str(error)[:200]}")
        if not self.layout.has_cell(top_name):
            fail(f"{path} has no cell {top_name}")
        self.top = self.layout.cell(top_name)
        units = round(1 / self.layout.dbu)
        if GRID % units:
            fail(f"{path} has a unit of {self.layout.dbu} um, which does not divide 0.25 nm")
        self.scale = GRID // units
        self.layers = [index for index in (self.layout.find_layer(layer, datatype) for datatype in DATATYPES)
                       if index is not None]
        if not self.layers:
            fail(f"{path} has no shape on layer {layer}")
        self.parts = {cell.cell_index() for cell in self.layout.each_cell()
                      if re.fullmatch(rf"{re.escape(part_name)}(\$\d+)?", cell.name)}
        if not self.parts:
            fail(f"{path} has no cell {part_name}")

    def near(self, box):
        """(polygon, holding cell, whether a partition holds it) for each shape that touches the box."""
        found = []
        search = db.Box(*(value // self.scale for value in box[:2]), *(-(-value // self.scale) for value in box[2:]))
        for layer in self.layers:
            shapes = self.top.begin_shapes_rec_touching(layer, search)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    path = shapes.path()
                    own = bool(path) and path[0].inst().cell_index in self.parts
                    polygon = shape.polygon.transformed(shapes.trans()).transformed(db.ICplxTrans(self.scale))
                    found.append((polygon, self.layout.cell(shapes.cell_index()).name, own))
                shapes.next()
        return found


def polygon_box(polygon):
    box = polygon.bbox()
    return box.left, box.bottom, box.right, box.top


class Sram:
    """One SRAM at the top: its abstract's shapes in place, and the layout's merged metal over it."""

    def __init__(self, place, outline, macro, metal):
        _, signal, supply = macro
        self.place, self.outline = place, outline
        self.pins = [place.box(box) for _, box in signal]
        self.rails = [place.box(box) for _, box in supply]
        self.shapes = metal.near(outline)
        self.polygons = list(db.Region([polygon for polygon, _, _ in self.shapes]).merged().each())
        self.sides = collections.defaultdict(list)
        for polygon in self.polygons:
            for side in polygon.each_edge():
                if side.p1.x == side.p2.x:
                    self.sides[side.p1.x].append((min(side.p1.y, side.p2.y), max(side.p1.y, side.p2.y), polygon))

    def on_edge(self, edge):
        return [polygon for low, high, polygon in self.sides.get(edge[0], []) if low <= edge[1] and edge[3] <= high]

    def parts(self, polygon):
        whole = db.Region(polygon)
        return [(name, own) for shape, name, own in self.shapes
                if polygon.bbox().touches(shape.bbox()) and not (db.Region(shape) & whole).is_empty()]

    def in_rail(self, polygon):
        """Whether the polygon lies wholly on a rail of the abstract."""
        return any(inside(polygon_box(polygon), rail) for rail in self.rails)

    def landing(self, polygon):
        """Whether only vias' cells hold the polygon's metal."""
        return all(name.startswith("VIA") for name, _ in self.parts(polygon))

    def on_rail(self, polygon):
        """Whether the polygon lies on a rail and fills its height, as the grid's via landings do."""
        box = polygon_box(polygon)
        return any(inside(box, rail) and (box[1], box[3]) == (rail[1], rail[3]) for rail in self.rails)

    def on_pin(self, polygon):
        """Whether the polygon covers part of a pin and, inside the outline, nothing else."""
        within = db.Region(polygon) & db.Region(db.Box(*self.outline))
        return any((within - db.Region(db.Box(*pin))).is_empty() and not (within & db.Region(db.Box(*pin))).is_empty()
                   for pin in self.pins)


def in_layout(rule, args, marker, why, sram, metal, widest):
    """Why the layout's metal at the marker is not the abstract's, or None, and the cells that hold that metal."""
    reach = db.Box(*marker).enlarged(widest, widest)
    shapes = metal.near((reach.left, reach.bottom, reach.right, reach.top))
    if any(not own for _, _, own in shapes):
        return f"the top's own wiring lies within {um(widest)} um", set()
    holding = sram.on_edge(marker)
    if not holding:
        return "no metal of the layout has an edge on it", set()
    if rule == args.rail_rule:
        measured = holding
    else:
        (_, pin), (_, rail), _, gap = why
        gap, pin, rail = sram.place.box(gap), sram.place.box(pin), sram.place.box(rail)
        pin_x = gap[0] if pin[2] == gap[0] else gap[2]
        rail_x = gap[2] if pin_x == gap[0] else gap[0]
        pin_side = sram.on_edge((pin_x, gap[1], pin_x, gap[3]))
        # The metal that faces the pin end across the rule's distance, on the rail's side of the gap
        toward = 1 if rail_x > pin_x else -1
        rail_side = []
        for polygon in sram.polygons:
            box = polygon_box(polygon)
            near_x = box[0] if toward > 0 else box[2]
            if box[1] < gap[3] and gap[1] < box[3] and 0 <= (near_x - pin_x) * toward < widest \
                    and polygon not in pin_side:
                rail_side.append(polygon)
        measured = pin_side + rail_side
    parts = [part for polygon in measured for part in sram.parts(polygon)]
    holders = {name for name, _ in parts}
    if not all(own for _, own in parts):
        return "the top's own wiring is part of the metal it measures", holders
    if rule == args.rail_rule:
        if not all(sram.on_rail(each) for each in holding):
            return "the metal it measures does not fill the rail", holders
        return None, holders
    if any(not (db.Region(polygon) & db.Region(db.Box(*gap))).is_empty() for polygon, _, _ in shapes):
        return "metal of the layout lies between the pin and the rail", holders
    if not pin_side or not rail_side:
        return f"no metal of the layout ends on the {'pin' if not pin_side else 'rail'} side of the gap", holders
    if not all(sram.on_pin(each) for each in pin_side):
        return "the metal on the pin side is not the pin's own", holders
    # On the rail side: a landing that starts at the rail's start and fills its height, or a
    # via's landing wholly on the rail, which adds no metal outside the SRAM's own rail
    for polygon in rail_side:
        if sram.on_rail(polygon) and polygon_box(polygon)[0 if toward > 0 else 2] == rail_x:
            continue
        holders.add("set back inside the rail")
        if not sram.in_rail(polygon):
            return "the metal on the rail side lies outside the rail", holders
        if not sram.landing(polygon):
            return "the metal on the rail side lies on the rail but is not a via's landing", holders
    for polygon in sram.polygons:
        if polygon.bbox().touches(reach) and not (sram.on_rail(polygon) or sram.on_pin(polygon)
                                                  or (sram.in_rail(polygon) and sram.landing(polygon))):
            return f"metal other than the pins' and the rails' lies within {um(widest)} um", holders
    return None, holders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-name", default="pse_part")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--gds-layer", type=int, default=40)
    parser.add_argument("--gap-rule", required=True)
    parser.add_argument("--gap-under", type=float, required=True)
    parser.add_argument("--rail-rule", required=True)
    args = parser.parse_args()

    # Read the abstracts' pin and rail shapes
    macros = macro_shapes(args.lef, args.layer)
    for master, (_, signal, supply) in macros.items():
        say(f"{master}: {len(signal)} pin and {len(supply)} supply rectangles on {args.layer}")
    widest = to_grid(args.gap_under, "--gap-under")
    facing = {master: gaps(signal, supply, widest) for master, (_, signal, supply) in macros.items()}
    rails = {master: collections.defaultdict(list) for master in macros}
    for master, (_, _, supply) in macros.items():
        for rail, box in supply:
            rails[master][box[1], box[3]].append((rail, box))
        say(f"{master}: {len(facing[master]) // 2} pins end less than {args.gap_under} um from a supply shape")

    # Place every SRAM of the partition in every partition instance
    srams, die, _ = components(args.part_def, macros)
    if not srams:
        fail(f"no SRAM of {', '.join(macros)} in {args.part_def}")
    if not die:
        fail(f"no rectangular die in {args.part_def}")
    parts, _, top_name = components(args.top_def, {args.part_name})
    if not parts:
        fail(f"no {args.part_name} in {args.top_def}")
    instances = []
    for part, _, x, y, orient in parts:
        outer = Place.of(orient, x, y, die[2] - die[0], die[3] - die[1])
        for name, master, sram_x, sram_y, sram_orient in srams:
            size = macros[master][0]
            place = Place.of(sram_orient, sram_x - die[0], sram_y - die[1], *size).then(outer)
            instances.append((f"{part}/{name}", master, place, place.box((0, 0, *size))))
    say(f"{len(srams)} SRAMs in each of {len(parts)} partitions, {len(instances)} in all")

    # Read the markers of both rules
    markers = {args.gap_rule: [], args.rail_rule: []}
    for number, line in enumerate(read(args.violations).splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{args.violations}:{number} is not a rule and a box: {line!r}")
        if fields[0] in markers:
            markers[fields[0]].append(tuple(to_grid(value, f"{args.violations}:{number}") for value in fields[1:]))
    for rule, found in markers.items():
        say(f"{rule}: {len(found)} markers in {args.violations}")
        if not found:
            fail(f"no {rule} marker in {args.violations}; if sign-off no longer reports the rule, take it off this check")

    # Explain each marker by the abstract and the layout
    say(f"reading {args.top_gds}")
    metal = Metal(args.top_gds, top_name, args.part_name, args.gds_layer)
    unexplained, srams_seen = 0, {}
    for rule, found in markers.items():
        shapes, places, kinds, holders = collections.defaultdict(set), set(), collections.Counter(), collections.Counter()
        explained = 0
        for marker in found:
            holders_of = [each for each in instances if inside(marker, each[3])]
            why, reason = None, "in no partition SRAM"
            for name, master, place, outline in holders_of:
                why = on_abstract(rule, args, place.inverse().box(marker), facing[master], rails[master])
                if not why:
                    reason = f"in {name}, on no {'pin and rail gap' if rule == args.gap_rule else 'rail'} of its abstract"
                    continue
                if name not in srams_seen:
                    srams_seen[name] = Sram(place, outline, macros[master], metal)
                reason, cells = in_layout(rule, args, marker, why, srams_seen[name], metal, widest)
                if reason:
                    reason = f"in {name}: {reason}"
                    why = None
                    continue
                key = (master, why[0], why[1]) if rule == args.gap_rule else (master, why[0])
                shapes[key].add(name)
                places.add(name)
                kinds[f"on the {why[2]} side" if rule == args.gap_rule else
                      "at the rail's end" if why[1] == "end" else "across the rail"] += 1
                if "set back inside the rail" in cells:
                    kinds["with a via's landing set back inside the rail"] += 1
                holders.update(cells - {"set back inside the rail"})
                break
            if why:
                explained += 1
            else:
                unexplained += 1
                say(f"{rule} not explained: {show(marker)} um, {reason}")
        seen = sorted(len(names) for names in shapes.values())
        say(f"{rule}: {explained} of {len(found)} markers explained, "
            f"on {len(shapes)} {'pin and rail pairs' if rule == args.gap_rule else 'rails'} of the abstracts "
            f"in {len(places)} of {len(instances)} SRAM instances")
        for master in sorted({key[0] for key in shapes}):
            names = set().union(*(names for key, names in shapes.items() if key[0] == master))
            say(f"{rule}: {master}: {sum(key[0] == master for key in shapes)} shapes in {len(names)} instances")
        if explained:
            say(f"{rule}: {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}; "
                f"each shape carries markers in {seen[0]} to {seen[-1]} instances")
            say(f"{rule}: cells that hold the measured metal, by markers: "
                f"{', '.join(f'{name} {count}' for name, count in holders.most_common())}")
    if unexplained:
        fail(f"{unexplained} markers are not explained by the SRAM abstracts")
    say("PASS")


main()
