import klayout.db as db

layout = db.Layout()
layout.read(design)  # noqa: F821 (set by -rd)
for path in fills.split():  # noqa: F821
    layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:  # noqa: F821
    raise RuntimeError(f"fill merge: top cells {tops}, expected {top}")  # noqa: F821
layout.write(output)  # noqa: F821
