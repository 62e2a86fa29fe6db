#!/usr/bin/env python3
# GDS fault: rectangles added to the top cell

import sys

import klayout.db as db

if len(sys.argv) < 4:
    sys.exit("usage: add_shapes.py IN.gds OUT.gds LAYER/DATATYPE:X1,Y1,X2,Y2 ... (um)")
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Add each rectangle on its layer
for shape in sys.argv[3:]:
    pair, corners = shape.split(":")
    layer, datatype = (int(number) for number in pair.split("/"))
    x1, y1, x2, y2 = (float(number) for number in corners.split(","))
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
    print(f"Added {x1},{y1} {x2},{y2} um on {layer}/{datatype} in {top.name}")

# Write no dates, as the flow does
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"Wrote {target}")
