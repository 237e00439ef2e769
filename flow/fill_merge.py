"""Join the fill layouts to the design's top cell, on the kit's 5 nm drawing grid.

The metal fill places its bars and small squares from origins that move to fit each free area, and
those origins fall between the grid's points. Every fill instance of the top cell is moved to the
nearest grid point (at most 2 nm in x and in y); the fill keeps margins one grid step wider than the
kit's rules, so that the moved shapes still keep them. Run in the layout viewer with -rd design, top,
output and fills (the fill layouts, separated by spaces).
"""
import klayout.db as db

GRID_UM = 0.005

layout = db.Layout()
layout.read(design)  # noqa: F821 (set by -rd)
for path in fills.split():  # noqa: F821
    layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:  # noqa: F821
    raise RuntimeError(f"fill merge: top cells {tops}, expected {top}")  # noqa: F821

grid = int(round(GRID_UM / layout.dbu))
if abs(grid * layout.dbu - GRID_UM) > 1e-9:
    raise RuntimeError(f"fill merge: database unit {layout.dbu} um does not divide the {GRID_UM} um grid")


def on_grid(value):
    return value % grid == 0


def snap(value):
    return (value + grid // 2) // grid * grid


fill_cells = set()
for cell in layout.each_cell():
    if "_FILL" in cell.name:
        fill_cells.add(cell.cell_index())
if not fill_cells:
    raise RuntimeError("fill merge: no fill cell (name with _FILL) in the fill layouts")

# A fill cell's own shapes must lie on the grid, or moving its instances cannot help.
for index in fill_cells:
    cell = layout.cell(index)
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            box = shape.bbox()
            if not all(on_grid(v) for v in (box.left, box.bottom, box.right, box.top)):
                raise RuntimeError(f"fill merge: shape {box} of {cell.name} is off the grid")

moved = 0
count = 0
for inst in list(layout.cell(top).each_inst()):  # noqa: F821
    if inst.cell_index not in fill_cells:
        continue
    count += 1
    if inst.is_complex():
        raise RuntimeError(f"fill merge: fill instance of {inst.cell.name} has a complex transformation")
    if inst.is_regular_array() and not all(on_grid(v) for v in (inst.a.x, inst.a.y, inst.b.x, inst.b.y)):
        raise RuntimeError(f"fill merge: fill array of {inst.cell.name} steps off the grid ({inst.a}, {inst.b})")
    trans = inst.trans
    disp = trans.disp
    if on_grid(disp.x) and on_grid(disp.y):
        continue
    inst.trans = db.Trans(trans.rot, trans.is_mirror(), db.Vector(snap(disp.x), snap(disp.y)))
    moved += 1
print(f"fill merge: {count} fill instances, {moved} moved to the {GRID_UM} um grid")
if count == 0:
    raise RuntimeError("fill merge: no fill instance in the top cell")
layout.write(output)  # noqa: F821
