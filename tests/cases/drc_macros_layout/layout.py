#!/usr/bin/env python3
# Layout of the SRAM-abstract DRC cases

import sys

import klayout.db as db

M4, M5 = (40, 0), (50, 0)

layout = db.Layout()
layout.dbu = 0.00025


def draw(cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


# Place the empty SRAM cell as the flow's GDS does
sram = layout.create_cell("fakeram7_128x64")
part = layout.create_cell("pse_part")
part.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.M90, db.DVector(17.8, 2.16))))

# Draw the pins' access wires, which end on the pins
draw(part, M4, 17.776, 2.208, 19.0, 2.232)
draw(part, M4, 17.776, 2.352, 19.0, 2.376)

# Land the grid on the VSS rail at its start
landing = layout.create_cell("VIA_landing")
draw(landing, M4, -0.086, -0.048, 0.086, 0.048)
draw(landing, M5, -0.086, -0.023, 0.086, 0.023)
part.insert(db.DCellInstArray(landing.cell_index(), db.DTrans(db.DVector(17.666, 2.208))))

# Route a partition wire into the gap before the second pin
draw(part, M4, 17.5, 2.352, 17.756, 2.376)

# Place the partitions, the second flipped as in pse_top.def
top = layout.create_cell("pse_top")
top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(db.DVector(0, 0))))
top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(40, 30))))

# Route a top wire onto the second partition's grid landing
draw(top, M4, 57.3, 27.768, 57.72, 27.792)

layout.write(sys.argv[1])
print(f"drc-macros-case: wrote {sys.argv[1]}")
