"""Activ fill outside every cell, inside the seal ring.

The kit's density rules ask for 35% of Activ over the die. The cells and SRAMs alone give about 33%,
and no device layer may lie over a cell, so Activ fill goes only where no cell stands: the band
between the core and the pad ring, and the free parts of the core. Each fill square is 3.4 um on a
5 um pitch (1.6 um apart), 1.1 um clear of every cell's outline (the kit's Activ filler space to
GatPoly and Cont), 1 um clear of TRANS and 10 um inside the seal ring's inner edge. Run in the layout
viewer with -rd design, top and fill; writes the fill as instances in a top cell of the same name.
"""
import klayout.db as db

layout = db.Layout()
layout.read(design)  # noqa: F821 (set by -rd)
cell = layout.cell(top)  # noqa: F821
if cell is None:
    raise RuntimeError(f"activ fill: no top cell {top}")  # noqa: F821
um = int(round(1.0 / layout.dbu))

outlines = db.Region()
for inst in cell.each_inst():
    if not inst.cell.name.startswith("sealring"):
        outlines.insert(inst.bbox())
seal = db.Region(cell.begin_shapes_rec(layout.layer(39, 0)))
if seal.is_empty():
    raise RuntimeError("activ fill: no seal ring (EdgeSeal 39/0) in the layout")
inside = seal.holes().sized(-10 * um)
trans = db.Region(cell.begin_shapes_rec(layout.layer(26, 0)))
area = inside - outlines.sized(int(1.1 * um)) - trans.sized(um)

fill = db.Layout()
fill.dbu = layout.dbu
fill_top = fill.create_cell(top)  # noqa: F821
square = fill.create_cell("Activ_FILL")
square.shapes(fill.layer(1, 22)).insert(db.Box(int(0.8 * um), int(0.8 * um), int(4.2 * um), int(4.2 * um)))
fill_top.fill_region(area, square.cell_index(), db.Box(0, 0, 5 * um, 5 * um), db.Point(0, 0))
placed = db.Region(fill_top.begin_shapes_rec(fill.layer(1, 22)))
count = placed.count()
covered = placed.area() / um / um
print(f"activ fill: {count} squares, {covered:.0f} um2, free area {area.area() / um / um:.0f} um2")
if count == 0:
    raise RuntimeError("activ fill: no square placed")
fill.write(fill_path)  # noqa: F821
