# Pin shapes as metal

# The stream holds the partition's pins on the pin datatype alone. Copy them onto the
# drawn metal of the top cell, so that the top's wires, which end on the abstract's pin
# shapes, meet metal in the merged layout.
import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
copied = 0
for number in (19, 20, 30, 40, 50):
    pin_layer = layout.find_layer(number, 251)
    if pin_layer is None:
        continue
    metal_layer = layout.layer(number, 0)
    shapes = pya.Region(top.shapes(pin_layer))
    top.shapes(metal_layer).insert(shapes)
    copied += shapes.count()
layout.write(out_gds)
print(f"pins: {copied} pin shapes copied to metal in {out_gds}")
