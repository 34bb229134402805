#!/usr/bin/env python3
# Writes before.gds, after.gds and renamed.gds of the mask-list case

import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
M1, M2, M3, V1, M2_LABEL, UNNAMED = (19, 0), (20, 0), (30, 0), (21, 0), (20, 2), (241, 0)


def write(name, top_name, fixed):
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = {key: layout.layer(*key) for key in (M1, M2, M3, V1, M2_LABEL, UNNAMED)}

    # Build a small cell, placed as a 2 x 2 array
    cell = layout.create_cell("case_cell")
    cell.shapes(layer[M1]).insert(db.Box(0, 0, 400, 2000))
    cell.shapes(layer[M1]).insert(db.Box(800, 0, 1200, 2000))
    cell.shapes(layer[V1]).insert(db.Box(100, 1500, 300, 1700))
    cell.shapes(layer[M2]).insert(db.Box(0, 1400, 1200, 1800))
    top = layout.create_cell(top_name)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0), db.Vector(4000, 0), db.Vector(0, 4000), 2, 2))

    # Draw the top's own wiring
    wire = db.Box(0, 9000, 8000, 9400) if not fixed else db.Box(0, 9200, 8000, 9600)
    top.shapes(layer[M2]).insert(wire)
    top.shapes(layer[M2_LABEL]).insert(db.Text("out", db.Trans(100, 9200)))
    top.shapes(layer[UNNAMED]).insert(db.Box(-1000, -1000, 9000, 11000))

    # Split an M3 wire and move an M1 patch into its own cell, which leaves both masks as they were
    if not fixed:
        top.shapes(layer[M3]).insert(db.Box(0, 10000, 8000, 10400))
        top.shapes(layer[M1]).insert(db.Box(2000, 10000, 2400, 10800))
    else:
        top.shapes(layer[M3]).insert(db.Box(0, 10000, 4000, 10400))
        top.shapes(layer[M3]).insert(db.Box(4000, 10000, 8000, 10400))
        patch = layout.create_cell("case_patch")
        patch.shapes(layer[M1]).insert(db.Box(0, 0, 400, 800))
        top.insert(db.CellInstArray(patch.cell_index(), db.Trans(2000, 10000)))

    options = db.SaveLayoutOptions()
    options.gds2_libname = "mask_list_case"
    path = os.path.join(HERE, name)
    layout.write(path, options)
    print(f"make_gds: wrote {path}", flush=True)


write("before.gds", "case_top", fixed=False)
write("after.gds", "case_top", fixed=True)
write("renamed.gds", "case_top_fixed", fixed=True)
