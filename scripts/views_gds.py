# ============================================================================
# views_gds.py : hand-off GDS with its SRAM cells and pin metal
# ============================================================================

import sys

import klayout.db as db

source, target, top_name, macro_name = sys.argv[1:5]

layout = db.Layout()
layout.read(source)

# ---------------------------------------------------------------- top and macros
# The merge must have put the SRAM's own layout in, not an empty cell of the
# same name that the abstract left behind.
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top_name]:
    sys.exit(f"views_gds: top cells {top_cells}, wanted {top_name}")
macro = layout.cell(macro_name)
if macro is None:
    sys.exit(f"views_gds: no cell {macro_name}")
shapes = 0
iterator = db.RecursiveShapeIterator(layout, macro, list(layout.layer_indexes()))
while not iterator.at_end() and shapes <= 1000:
    shapes += 1
    iterator.next()
if shapes <= 1000:
    sys.exit(f"views_gds: cell {macro_name} holds only {shapes} shapes")
top = layout.cell(top_name)
placed = sum(1 for instance in top.each_inst() if instance.cell.name == macro_name)
if placed == 0:
    sys.exit(f"views_gds: {top_name} places no {macro_name}")

# ---------------------------------------------------------------- pin metal
# The flow writes the block's pins on the pin datatype (16) alone. Each pin
# shape of the top cell is copied to the drawing datatype (20) of its layer,
# so that the chip's wires that end on a pin meet real metal.
copied = 0
for number, name in [(67, "li1"), (68, "met1"), (69, "met2"), (70, "met3"), (71, "met4"), (72, "met5")]:
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    region = db.Region(top.shapes(pin))
    copied += region.count()
    top.shapes(drawing).insert(region)
if copied == 0:
    sys.exit(f"views_gds: {top_name} has no pin shape on datatype 16")

layout.update()
layout.write(target)
print(f"views_gds: {top_name} with {placed} {macro_name} instances, {copied} pin shapes copied to drawing, "
      f"written to {target}")
