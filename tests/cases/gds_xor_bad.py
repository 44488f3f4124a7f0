#!/usr/bin/env python3
# ============================================================================
# gds_xor_bad.py : copy of a GDS with one shape moved
# ============================================================================

import argparse
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy of a GDS with one shape of one layer moved")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="edrx")
parser.add_argument("--layer", default="66/20")
parser.add_argument("--dx", type=float, default=0.0)
parser.add_argument("--dy", type=float, default=0.5)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_xor_bad: no cell {arguments.top} in {arguments.source}")
number, datatype = (int(value) for value in arguments.layer.split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    sys.exit(f"gds_xor_bad: no layer {arguments.layer} in {arguments.source}")

# ---------------------------------------------------------------- one place
# The top cell's own shape is taken where there is one. Otherwise the shape
# is moved inside a cell that the top cell places exactly once, because a
# change in a cell placed more often changes every one of its places.
placed = Counter()
for instance in top.each_inst():
    placed[instance.cell_index] += instance.size()
cells = [top] + sorted((layout.cell(cell) for cell, count in placed.items() if count == 1), key=lambda cell: cell.name)
cell = next((cell for cell in cells if not cell.shapes(index).is_empty()), None)
if cell is None:
    sys.exit(f"gds_xor_bad: neither {arguments.top} nor a cell placed once holds a shape on {arguments.layer}")

# ---------------------------------------------------------------- move
shape = next(iter(cell.shapes(index).each()))
before = str(shape.dbbox())
shape.transform(db.DTrans(arguments.dx, arguments.dy))
layout.write(arguments.target)
print(f"gds_xor_bad: {arguments.layer} shape {before} of cell {cell.name} moved by {arguments.dx} {arguments.dy} um "
      f"in {arguments.target}")
