import pya

# PIN SHAPES
# The flow writes the top cell's pins on the pin datatype (16) alone. They are
# copied to the drawing datatype (20) on met1 to met5, so that the chip's
# wires meet metal at every pin of the block.
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for metal in (68, 69, 70, 71, 72):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1

layout.write(target)
print(f"GDS pins: {copied} pin shapes copied to the drawing datatype in {top.name}")
