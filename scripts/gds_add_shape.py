# one rectangle (box in um: x1 y1 x2 y2) on one layer of a GDS's top cell, written to a copy
import pya

layout = pya.Layout()
layout.read(input)
number, datatype = (int(value) for value in layer.split("/"))
x1, y1, x2, y2 = (float(value) for value in box.split())
top = layout.top_cell()
top.shapes(layout.layer(number, datatype)).insert(pya.DBox(x1, y1, x2, y2))
layout.write(output)
