"""TopMetal2 spacing of wide lines (the kit's TM2.bR), measured on the final GDS."""

import sys

import klayout.db as db

DRAWING = (134, 0)
FILL = (134, 22)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
SHOWN = 10


def fail(message):
    print(f"TOPMETAL2 FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: topmetal2_spacing.py GDS")
layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{sys.argv[1]} has {len(tops)} top cells")
top = tops[0]
um = round(1 / layout.dbu)

# Straps, rings, pads and fill together, flattened and merged
metal = db.Region()
for layer, datatype in (DRAWING, FILL):
    index = layout.find_layer(layer, datatype)
    if index is not None:
        metal += db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    fail(f"{sys.argv[1]} has no TopMetal2")

# The parts of lines wider than 5 um, and every edge that faces one of them
# closer than 5 um over a projected run of more than 50 um. Shielding stays
# off: a wide line is in both regions, and its own edge in the first region
# would otherwise shield it from its neighbour.
half = int(WIDE_UM * um) // 2
wide = metal.sized(-half).sized(half)
pairs = metal.separation_check(wide, int(SPACE_UM * um), False, db.Metrics.Euclidian, None,
                               int(RUN_UM * um) + 1, None, False)

# Two wide lines give the same pair from either side
places = sorted({pair.bbox() for pair in pairs.each()}, key=lambda box: (box.bottom, box.left))
count = len(places)
for box in places[:SHOWN]:
    print(f"TOPMETAL2 too close between ({box.left / um:.2f}, {box.bottom / um:.2f})"
          f" and ({box.right / um:.2f}, {box.top / um:.2f})")
summary = (f"{count} place{'' if count == 1 else 's'} closer than {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um over"
           f" {RUN_UM:g} um, in {metal.count()} shapes ({wide.count()} wide)")
if count:
    fail(summary)
print(f"TOPMETAL2 PASS: {summary}")
