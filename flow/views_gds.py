import csv
import sys

import pya

# Run as: klayout -zz -r flow/views_gds.py -rd gds=FILE -rd top=NAME -rd pinout=CSV -rd width=UM -rd height=UM
TOP_METAL2 = (134, 0)


def fail(message):
    print(f"gds: error: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected {top} alone")
cell = layout.cell(top)

# OUTLINE
box = cell.dbbox()
if abs(box.width() - float(width)) > 0.01 or abs(box.height() - float(height)) > 0.01:
    fail(f"the layout spans {box.width():.3f} x {box.height():.3f} um, the die {width} x {height} um")

# BOND PADS
# Every pad of the pinout must find TopMetal2 of the drawing datatype over its centre.
layer = layout.find_layer(*TOP_METAL2)
if layer is None:
    fail("no TopMetal2 in the layout")
with open(pinout) as handle:
    pads = list(csv.DictReader(handle))
missing = []
for pad in pads:
    x, y = float(pad["x_um"]), float(pad["y_um"])
    probe = pya.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    shapes = pya.RecursiveShapeIterator(layout, cell, layer, probe.to_itype(layout.dbu))
    if shapes.at_end():
        missing.append(f"{pad['pad']} at ({x}, {y})")
if not pads or missing:
    fail(f"{len(missing)} of {len(pads)} bond pads have no TopMetal2 at their centre: {', '.join(missing[:4])}")

print(f"gds: {top}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
      f"TopMetal2 at all {len(pads)} bond pads")
