#!/usr/bin/env python3
# Mask list of a metal-only fix

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

COLUMNS = ["layer", "gds", "shapes_before", "shapes_after", "differs", "decided_by"]
SUMMARY = "# masks to be made again: "
THREADS = 4


def say(text):
    print(f"mask-list: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"no KLayout Python module in {sys.executable}: {error}")


def read_names(path):
    """Layer names of the kit's layer properties, by (layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        key = (int(source.group(1)), int(source.group(2)))
        if name and key not in names:
            names[key] = name
    if not names:
        fail(f"{path} names no layer")
    return names


class Side:
    def __init__(self, label, path, top):
        self.label = label
        self.path = path
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"cannot read the {label} layout {path}: no such file")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read the {label} layout {path}: {error}")
        tops = sorted(cell.name for cell in self.layout.top_cells())
        if top not in tops:
            fail(f"the {label} layout {path} has no top cell {top} (its top cells: {', '.join(tops) or 'none'})")
        self.top = self.layout.cell(top)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.count_uses()

    # Count how often each cell is placed in the flattened top, and list each cell's placements
    def count_uses(self):
        self.uses = {self.top.cell_index(): 1}
        self.children, self.placed = {}, {}
        for index in self.layout.each_cell_top_down():
            count = self.uses.get(index)
            if not count:
                continue
            children, placed = set(), []
            for instance in self.layout.cell(index).each_inst():
                array = instance.cell_inst
                child = array.cell_index
                self.uses[child] = self.uses.get(child, 0) + count * array.size()
                children.add(child)
                placed.append((child, str(array).split(" ", 1)[1]))
            self.children[index] = children
            self.placed[index] = placed
        self.names = {index: self.layout.cell(index).name for index in self.uses}
        self.cells = {name: index for index, name in self.names.items()}
        self.order = [index for index in self.layout.each_cell_bottom_up() if index in self.uses]

    def shapes(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(self.layout.cell(cell).shapes(index).size() * count for cell, count in self.uses.items())

    # Cells below which a layer has shapes
    def holders(self, key):
        index = self.layers.get(key)
        if index is None:
            return set()
        found = set()
        for cell in self.order:
            if not self.layout.cell(cell).shapes(index).is_empty() or not self.children[cell].isdisjoint(found):
                found.add(cell)
        return found

    # Placements of a cell's children that hold the layer, as comparable text
    # A placement's own text names its cell by index, which differs between the two layouts.
    def placements(self, cell, holders):
        return sorted(f"{self.names[child]} {text}" for child, text in self.placed[cell] if child in holders)


def local_texts(cell, index):
    return sorted(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))


def same_by_cells(before, after, key):
    """True if every cell that holds the layer holds the same shapes and places the same children."""
    old_holders, new_holders = before.holders(key), after.holders(key)
    names = {before.layout.cell(index).name for index in old_holders}
    if names != {after.layout.cell(index).name for index in new_holders}:
        return False
    first, second = before.layers.get(key), after.layers.get(key)
    for name in names:
        old_index, new_index = before.cells[name], after.cells[name]
        if before.placements(old_index, old_holders) != after.placements(new_index, new_holders):
            return False
        old, new = before.layout.cell(old_index), after.layout.cell(new_index)
        if not (db.Region(old.shapes(first)) ^ db.Region(new.shapes(second))).is_empty():
            return False
        if local_texts(old, first) != local_texts(new, second):
            return False
    return True


def flat_texts(side, key):
    index = side.layers.get(key)
    if index is None:
        return []
    found = []
    iterator = side.layout.begin_shapes(side.top, index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.append(str(text))
        iterator.next()
    return sorted(found)


def same_by_xor(before, after, key, store):
    """True if the flattened layer is the same, by XOR of its polygons and by its texts."""
    regions = []
    for side in (before, after):
        index = side.layers.get(key)
        if index is None:
            regions.append(db.Region())
        elif store is None:
            regions.append(db.Region(side.layout.begin_shapes(side.top, index)))
        else:
            regions.append(db.Region(side.layout.begin_shapes(side.top, index), store))
    if not (regions[0] ^ regions[1]).is_empty():
        return False
    return flat_texts(before, key) == flat_texts(after, key)


def main():
    parser = argparse.ArgumentParser(description="List the layers on which two layouts of one top cell differ")
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the fixed layout")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--method", choices=("cells", "deep", "flat"), default="cells",
                        help="cells: cell by cell, then a hierarchical XOR where a cell differs; "
                             "deep: hierarchical XOR of every layer; flat: flat XOR of every layer")
    args = parser.parse_args()

    started = time.time()
    names = read_names(args.layer_map)
    say(f"{len(names)} layer names from {args.layer_map}")
    sides = []
    for label, path in (("before", args.before), ("after", args.after)):
        step = time.time()
        side = Side(label, path, args.top)
        say(f"{label}: {path}, {len(side.cells)} cells under {args.top}, {len(side.layers)} layers, "
            f"read in {time.time() - step:.1f} s")
        sides.append(side)
    before, after = sides
    if before.layout.dbu != after.layout.dbu:
        fail(f"the database units differ ({before.layout.dbu} and {after.layout.dbu} um)")
    keys = sorted(set(before.layers) | set(after.layers))
    if not keys:
        fail("neither layout has a layer")

    # Compare the flattened top layer by layer
    # The hierarchical XOR takes the second layout into the first one's cells instead of
    # flattening the partitions, and its result is that of a flat XOR.
    store = None
    if args.method != "flat":
        store = db.DeepShapeStore()
        store.threads = THREADS
    rows, changed = [], []
    for key in keys:
        gds = f"{key[0]}/{key[1]}"
        name = names.get(key, gds)
        step = time.time()
        try:
            if args.method == "cells" and same_by_cells(before, after, key):
                same, decided = True, "cells"
            else:
                same, decided = same_by_xor(before, after, key, store), "flat xor" if store is None else "deep xor"
        except (RuntimeError, ValueError) as error:
            fail(f"cannot compare {name} ({gds}): {error}")
        row = {"layer": name, "gds": gds, "shapes_before": before.shapes(key), "shapes_after": after.shapes(key),
               "differs": "no" if same else "yes", "decided_by": decided}
        rows.append(row)
        if not same:
            changed.append(f"{name} ({gds})")
        say(f"{name:<16} {gds:>7} {row['shapes_before']:>10} {row['shapes_after']:>10} "
            f"differs {row['differs']:<3} by {decided}, {time.time() - step:.1f} s")

    # Write the list
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    summary = ", ".join(changed) if changed else "none"
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
        handle.write(f"{SUMMARY}{summary}\n")
    say(f"{len(rows)} layers compared in {time.time() - started:.1f} s, {len(changed)} differ, to {args.out}")
    say(f"masks to be made again: {summary}")


if __name__ == "__main__":
    main()
