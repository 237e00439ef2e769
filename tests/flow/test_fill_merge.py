"""The fill merge moves fill instances onto the 5 nm drawing grid, and stops on a fill it cannot move."""
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KLAYOUT = shutil.which("klayout")

# Writes a design with one Metal1 wire and a fill layout whose instances stand off the grid; the
# fill cell's square is off the grid too when BAD_SHAPE is set.
MAKE = """
import klayout.db as db
design = db.Layout()
design.dbu = 0.001
top = design.create_cell("chip")
top.shapes(design.layer(8, 0)).insert(db.Box(0, 0, 10000, 1000))
design.write(DIR + "/design.gds")
fill = db.Layout()
fill.dbu = 0.001
ftop = fill.create_cell("chip")
dot = fill.create_cell("Metal1_FILL_S")
edge = 1003 if BAD_SHAPE else 1000
dot.shapes(fill.layer(8, 22)).insert(db.Box(0, 0, edge, edge))
ftop.insert(db.CellInstArray(dot.cell_index(), db.Trans(db.Vector(1001, 2003))))
ftop.insert(db.CellInstArray(dot.cell_index(), db.Trans(db.Vector(20004, 5002)),
                             db.Vector(1425, 0), db.Vector(0, 1425), 3, 2))
fill.write(DIR + "/fill.gds")
"""

READ = """
import klayout.db as db
layout = db.Layout()
layout.read(DIR + "/merged.gds")
top = layout.cell("chip")
with open(DIR + "/places.txt", "w") as out:
    for inst in top.each_inst():
        out.write(f"{inst.cell.name} {inst.trans.disp.x} {inst.trans.disp.y}\\n")
"""


def klayout(script, tmp_path, **values):
    args = [KLAYOUT, "-b", "-r", str(script)]
    for key, value in values.items():
        args += ["-rd", f"{key}={value}"]
    return subprocess.run(args, capture_output=True, text=True, cwd=tmp_path)


def build(tmp_path, bad_shape):
    assert KLAYOUT, "the layout viewer (klayout) is not on the PATH"
    make = tmp_path / "make.py"
    make.write_text(f"DIR = {str(tmp_path)!r}\nBAD_SHAPE = {bad_shape}\n" + MAKE)
    result = klayout(make, tmp_path)
    assert result.returncode == 0, result.stderr
    return klayout(ROOT / "flow" / "fill_merge.py", tmp_path, design=tmp_path / "design.gds", top="chip",
                   output=tmp_path / "merged.gds", fills=tmp_path / "fill.gds")


def test_fill_moves_to_grid(tmp_path):
    result = build(tmp_path, bad_shape=False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 fill instances, 2 moved" in result.stdout
    read = tmp_path / "read.py"
    read.write_text(f"DIR = {str(tmp_path)!r}\n" + READ)
    assert klayout(read, tmp_path).returncode == 0
    places = sorted((tmp_path / "places.txt").read_text().split("\n")[:-1])
    assert places == ["Metal1_FILL_S 1000 2005", "Metal1_FILL_S 20005 5000"]


def test_off_grid_fill_shape_fails(tmp_path):
    result = build(tmp_path, bad_shape=True)
    assert result.returncode != 0
    assert "off the grid" in result.stdout + result.stderr
    assert not (tmp_path / "merged.gds").exists()
