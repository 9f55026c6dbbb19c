"""Finish a streamed GDS: copy the top cell's pin shapes from datatype 16 to
drawing (20), and fill the holes in each metal that are smaller than the
kit's minimum hole area.

The router does not check hole areas, and a few of its wires close small
rings of one net. Such a hole is always enclosed by one net, so filling it
changes no connection. The patches go into the top cell alone.
"""
import sys

import klayout.db as db

METALS = [67, 68, 69, 70, 71, 72]
HOLE_AREA = {68: 0.14, 69: 0.14, 70: 0.2, 71: 0.2, 72: 0.14}

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Pins
copied = 0
for number in METALS:
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    region = db.Region(top.shapes(pin))
    copied += region.count()
    top.shapes(layout.layer(number, 20)).insert(region)
if copied == 0:
    sys.exit(f"{source}: no pin shapes on datatype 16")

# Small holes, with pin shapes counted as metal
filled = 0
for number, area in HOLE_AREA.items():
    metal = db.Region()
    for datatype in (20, 16):
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    holes = metal.merged().holes().with_area(0, int(area / layout.dbu ** 2), False)
    for hole in holes.each():
        box = hole.bbox()
        print(f"hole of {hole.area() * layout.dbu ** 2:.3f} um2 filled on {number}/20 at "
              f"({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f})")
    filled += holes.count()
    top.shapes(layout.layer(number, 20)).insert(holes)

layout.write(target)
print(f"{target}: {copied} pin shapes copied to drawing, {filled} small holes filled")
