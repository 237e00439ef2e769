"""Fill of a lower metal's free area wherever the pattern fill leaves a window short of coverage.

The pattern fill (fill.drc) places shapes of a few fixed sizes, so in the logic, which wires and via
landings cross every few microns, it covers well under half of the area that keeps the kit's 0.42 um
from metal and is at least 1 um wide, and some windows over the decoders end near the density rules'
25%. Here every 800 um window at a 400 um step, as the density rules count them, whose metal and fill
cover less than TARGET gets the rest of its free area as fill: the area 0.425 um clear of metal, of
the design's and the pattern's fill and of the keep-outs, 1.005 um clear of TRANS, opened by a 1 um
square (no part narrower than the 1 um minimum width), cut by lanes 0.425 um wide at a 5.425 um pitch
into pieces of at most 5 x 5 um (the 5 um maximum width) and opened again. Pieces that end up closer
than 0.425 um to each other, narrower than 1 um, wider than 5 um or off the kit's 5 nm grid leave, and
the stage stops if a piece comes within 0.42 um of metal. The pieces go into one cell, named with
_FILL like the pattern's, placed once at the origin of a top cell of the design's name. Run in the
layout viewer with -rd design (the GDS), fills (the layer's pattern fill layouts, separated by
spaces), layer, top and output.
"""
import klayout.db as db

NUMBERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TARGET = 0.30
WINDOW_UM = 800.0
STEP_UM = 400.0
GRID_UM = 0.005

number = NUMBERS[layer]  # noqa: F821 (set by -rd)
layout = db.Layout()
layout.read(design)  # noqa: F821
for path in fills.split():  # noqa: F821
    layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:  # noqa: F821
    raise RuntimeError(f"region fill: top cells {tops}, expected {top}")  # noqa: F821
cell = layout.cell(top)  # noqa: F821
um = int(round(1.0 / layout.dbu))
grid = int(round(GRID_UM * um))


def um_of(value):
    return int(round(value * um))


def shapes(layer_number, datatype):
    region = db.Region(cell.begin_shapes_rec(layout.layer(layer_number, datatype)))
    region.merge()
    return region


metal = shapes(number, 0)
filler = shapes(number, 22)
keepout = shapes(number, 23) | shapes(number, 24) | shapes(160, 0)
trans = shapes(26, 0)
seal = shapes(39, 0)
if seal.is_empty():
    raise RuntimeError("region fill: no seal ring (EdgeSeal 39/0) in the layout")
inside = seal.holes()
if metal.is_empty() or filler.is_empty():
    raise RuntimeError(f"region fill: {layer} has no metal or no pattern fill")  # noqa: F821

# WINDOWS SHORT OF THE TARGET
die = cell.bbox()
window = um_of(WINDOW_UM)
step = um_of(STEP_UM)
covered = metal | filler
short = db.Region()
lines = []
y = die.bottom
while y + window <= die.top + step - 1:
    x = die.left
    while x + window <= die.right + step - 1:
        box = db.Box(x, y, min(x + window, die.right), min(y + window, die.top))
        share = (covered & db.Region(box)).area() / box.area()
        if share < TARGET:
            short.insert(box)
            lines.append(f"window ({x / um:.0f}, {y / um:.0f}): {100 * share:.2f}%")
        x += step
    y += step
short.merge()

# FREE AREA
space = um_of(0.42) + grid
free = (inside.sized(-grid) & short) - (metal.sized(space) | filler.sized(space) | keepout.sized(grid)
                                        | trans.sized(um + grid) | trans)
half = um // 2
pieces = free.sized(-half).sized(half)
lanes = db.Region()
pitch = um_of(5.0) + space
bbox = short.bbox()
x = bbox.left - bbox.left % grid
while x < bbox.right:
    lanes.insert(db.Box(x + um_of(5.0), bbox.bottom, x + pitch, bbox.top))
    x += pitch
y = bbox.bottom - bbox.bottom % grid
while y < bbox.top:
    lanes.insert(db.Box(bbox.left, y + um_of(5.0), bbox.right, y + pitch))
    y += pitch
pieces = (pieces - lanes).sized(-half).sized(half)
pieces.merge()

# PIECES THAT BREAK A RULE LEAVE
dropped = 0
for _ in range(5):
    bad = db.Region()
    bad |= pieces.space_check(space).polygons()
    bad |= pieces.width_check(um).polygons()
    bad |= pieces.with_bbox_max(um_of(5.0) + 1, None)
    offgrid = db.Region()
    for polygon in pieces.each():
        if any(p.x % grid or p.y % grid for p in polygon.each_point_hull()):
            offgrid.insert(polygon)
    bad |= offgrid
    if bad.is_empty():
        break
    before = pieces.count()
    pieces = pieces - pieces.interacting(bad)
    dropped += before - pieces.count()
else:
    raise RuntimeError("region fill: pieces still break a rule after five rounds")
near = metal.separation_check(pieces, um_of(0.42)).polygons()
if not near.is_empty():
    raise RuntimeError(f"region fill: {near.count()} places where a piece comes within 0.42 um of {layer}")  # noqa: F821

fill = db.Layout()
fill.dbu = layout.dbu
fill_top = fill.create_cell(top)  # noqa: F821
if pieces.count():
    piece_cell = fill.create_cell(f"{layer}_FILL_R")  # noqa: F821
    piece_cell.shapes(fill.layer(number, 22)).insert(pieces)
    fill_top.insert(db.CellInstArray(piece_cell.cell_index(), db.Trans()))
area = pieces.area() / um / um
for line in lines:
    print(f"region fill: {layer} {line}")  # noqa: F821
print(f"region fill: {layer} {len(lines)} windows under {100 * TARGET:.0f}%, {pieces.count()} pieces, "  # noqa: F821
      f"{area:.0f} um2, {dropped} pieces dropped")
fill.write(output)  # noqa: F821
