#!/usr/bin/env python3
"""Writes a copy of a block's GDS in which one pin is left on the pin datatype alone."""

import sys

import klayout.db as db

lef, source, target, pin = sys.argv[1:5]
layers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
drawing = 20

shapes = []
inside = False
layer = None
with open(lef) as file:
    for line in file:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            shapes.append((layer, [float(word) for word in words[1:5]]))
if not shapes:
    sys.exit(f"views_gds_broken: no shape of pin {pin} in {lef}")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
removed = 0
for layer, (x1, y1, x2, y2) in shapes:
    index = layout.find_layer(layers[layer], drawing)
    box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
    for shape in list(top.shapes(index).each_touching(box)):
        top.shapes(index).erase(shape)
        removed += 1
if not removed:
    sys.exit(f"views_gds_broken: nothing drawn at pin {pin}")
layout.write(target)
print(f"views_gds_broken: {removed} drawn shapes at pin {pin} removed")
