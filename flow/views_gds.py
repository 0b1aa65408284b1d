# Reads the chip's GDS back and holds its top cell to the outline of the abstract

import re
import sys

import klayout.db as db


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: views_gds.py GDS LEF TOP")
gds, lef, top = sys.argv[1:]

with open(lef) as handle:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.MULTILINE)
if size is None:
    fail(f"{lef} gives no SIZE")
width, height = (float(value) for value in size.groups())

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} cannot be read: {error}")

# Exactly one top cell, the chip, as large as the die
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds} has the top cells {tops}, not {top} alone")
box = layout.top_cell().dbbox()
if (box.left, box.bottom) != (0, 0) or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    fail(f"{gds} spans {box}, the abstract 0 0 {width} {height}")

print(f"views: {gds}, top cell {top} of {box.width():g} by {box.height():g} um, "
      f"{layout.cells()} cells on {len(layout.layer_indexes())} layers")
