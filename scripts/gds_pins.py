"""Copy the top cell's pin shapes in a streamed GDS from datatype 16 to drawing (20)."""
import sys

import klayout.db as db

METALS = [67, 68, 69, 70, 71, 72]

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for number in METALS:
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    region = db.Region(top.shapes(pin))
    copied += region.count()
    top.shapes(drawing).insert(region)
if copied == 0:
    sys.exit(f"{source}: no pin shapes on datatype 16")
layout.write(target)
print(f"{target}: {copied} pin shapes copied to drawing")
