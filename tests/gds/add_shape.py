# Copy of a GDS with one shape added

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KLAYOUT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--layer", default="Activ.drawing", help="the kit's name of the layer that gets the shape")
parser.add_argument("--size", type=float, default=2.0, help="side of the square, um")
arguments = parser.parse_args()

# Find the layer in the kit's table
pair = None
for entry in ElementTree.parse(KLAYOUT_TECH / "sg13g2.lyp").iter("properties"):
    if entry.findtext("name") == arguments.layer:
        pair = tuple(int(number) for number in entry.findtext("source").split("@")[0].split("/"))
        break
if pair is None:
    sys.exit(f"add_shape: {arguments.layer} is not in the kit's layer table")

# Read the layout
layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cells()[0]
index = layout.layer(*pair)
print(f"add_shape: {arguments.source}, top cell {top.name}, layer {arguments.layer} ({pair[0]}/{pair[1]})", flush=True)

# Find an empty place inside the top cell's box
# The square must not touch a shape on the layer, or the copy would not differ.
side = int(round(arguments.size / layout.dbu))
extent = top.bbox()
step = int(round(50 / layout.dbu))
place = None
for x in range(extent.left + step, extent.right - step, step):
    for y in range(extent.bottom + step, extent.top - step, step):
        square = db.Box(x, y, x + side, y + side)
        if top.begin_shapes_rec_touching(index, square.enlarged(side, side)).at_end():
            place = square
            break
    if place is not None:
        break
if place is None:
    sys.exit(f"add_shape: no empty place on {arguments.layer}")

# Add the square and write the copy
top.shapes(index).insert(place)
layout.write(arguments.copy)
print(f"add_shape: {arguments.size:g} um square on {arguments.layer} at {place.to_dtype(layout.dbu)} written to {arguments.copy}",
      flush=True)
