# Read back the chip's GDS in KLayout

import sys

import pya

path = gds  # noqa: F821, set by klayout -rd gds=...


def fail(text):
    print(f"read: FAIL gds {path}: {text}")
    sys.exit(1)


# Open the stream
layout = pya.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"KLayout cannot read it: {error}")

# Name the top cell and count its layers
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells: {', '.join(cell.name for cell in tops[:5])}")
top = tops[0]
layers = [info for info in layout.layer_infos()]
used = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
box = top.dbbox()
print(f"read: gds {path}: top cell {top.name}, {len(layers)} layers ({len(used)} with shapes), "
      f"{layout.cells()} cells, {box.width():.1f} x {box.height():.1f} um")
if top.name != "apurimac" or not used:
    fail("the top cell is not apurimac or holds no shapes")
print(f"read: gds {path}: read back")
