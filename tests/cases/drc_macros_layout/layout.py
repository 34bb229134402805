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

# Wires on pins rd_out[8], rd_out[13] and rd_out[24], which end on the pins
draw(part, M4, 17.776, 3.36, 19.0, 3.384)
draw(part, M4, 17.776, 4.08, 19.0, 4.104)
draw(part, M4, 17.776, 5.664, 19.0, 5.688)

# A small via's landing on the VDD rail at rd_out[8], set back 9 nm from the rail's start
small = layout.create_cell("VIA_small")
draw(small, M4, -0.023, -0.012, 0.023, 0.012)
draw(small, M5, -0.012, -0.023, 0.012, 0.023)
part.insert(db.DCellInstArray(small.cell_index(), db.DTrans(db.DVector(17.72, 3.36))))

# A partition wire on the VDD rail at rd_out[13], set back 12 nm from the rail's start
draw(part, M4, 17.6, 4.08, 17.74, 4.104)

# A via's landing at rd_out[24] that reaches 12 nm above the VDD rail
tall = layout.create_cell("VIA_tall")
draw(tall, M4, -0.023, -0.024, 0.023, 0.024)
draw(tall, M5, -0.012, -0.023, 0.012, 0.023)
part.insert(db.DCellInstArray(tall.cell_index(), db.DTrans(db.DVector(17.72, 5.70))))

# Place the partitions, the second flipped as in pse_top.def
top = layout.create_cell("pse_top")
top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(db.DVector(0, 0))))
top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(40, 30))))

# Route a top wire onto the second partition's grid landing
draw(top, M4, 57.3, 27.768, 57.72, 27.792)

layout.write(sys.argv[1])
print(f"drc-macros-case: wrote {sys.argv[1]}")
