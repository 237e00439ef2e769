"""The region fill fills the free area of short windows by the kit's fill rules, leaves full windows
alone, and stops on a layout without a seal ring."""
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KLAYOUT = shutil.which("klayout")

# A 900 um die with a seal ring frame, Metal2 wires (a comb of 0.3 um wires 0.9 um apart, and a few
# long ones), one pattern fill square, and TRANS in one corner. DENSE covers the die with Metal2.
MAKE = """
import klayout.db as db
um = 1000
design = db.Layout()
design.dbu = 0.001
top = design.create_cell("chip")
ring = db.Region(db.Box(0, 0, 900 * um, 900 * um)) - db.Region(db.Box(20 * um, 20 * um, 880 * um, 880 * um))
top.shapes(design.layer(39, 0)).insert(ring) if SEAL else None
m2 = design.layer(10, 0)
if DENSE:
    for x in range(20 * um, 880 * um, 2 * um):
        top.shapes(m2).insert(db.Box(x, 20 * um, x + 1 * um, 880 * um))
else:
    for i in range(40):
        x = 100 * um + i * 900
        top.shapes(m2).insert(db.Box(x, 100 * um, x + 300, 400 * um))
    for y in (500 * um, 510 * um + 15, 600 * um):
        top.shapes(m2).insert(db.Box(50 * um, y, 850 * um, y + 400))
top.shapes(design.layer(26, 0)).insert(db.Box(700 * um, 700 * um, 720 * um, 720 * um))
design.write(DIR + "/design.gds")
fill = db.Layout()
fill.dbu = 0.001
ftop = fill.create_cell("chip")
square = fill.create_cell("Metal2_FILL_L")
square.shapes(fill.layer(10, 22)).insert(db.Box(0, 0, 3500, 3500))
ftop.insert(db.CellInstArray(square.cell_index(), db.Trans(db.Vector(300 * um, 300 * um))))
fill.write(DIR + "/fill.gds")
"""

# Reads the pieces back and writes what the kit's fill rules ask of them.
READ = """
import klayout.db as db
design = db.Layout()
design.read(DIR + "/design.gds")
metal = db.Region(design.top_cell().begin_shapes_rec(design.layer(10, 0)))
trans = db.Region(design.top_cell().begin_shapes_rec(design.layer(26, 0)))
pattern = db.Layout()
pattern.read(DIR + "/fill.gds")
square = db.Region(pattern.top_cell().begin_shapes_rec(pattern.layer(10, 22)))
layout = db.Layout()
layout.read(DIR + "/region.gds")
pieces = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(10, 22)))
pieces.merge()
inside = db.Region(db.Box(20000, 20000, 880000, 880000))
off_grid = sum(1 for p in pieces.each() for q in p.each_point_hull() if q.x % 5 or q.y % 5)
with open(DIR + "/rules.txt", "w") as out:
    out.write(f"pieces {pieces.count()}\\n")
    out.write(f"near_metal {metal.separation_check(pieces, 420).count()}\\n")
    out.write(f"near_pattern {square.separation_check(pieces, 420).count()}\\n")
    out.write(f"overlap_metal {(metal & pieces).count()}\\n")
    out.write(f"near_trans {trans.separation_check(pieces, 1000).count() + (trans & pieces).count()}\\n")
    out.write(f"space {pieces.space_check(420).count()}\\n")
    out.write(f"width {pieces.width_check(1000).count()}\\n")
    out.write(f"wide {pieces.with_bbox_max(5001, None).count()}\\n")
    out.write(f"outside {(pieces - inside).count()}\\n")
    out.write(f"off_grid {off_grid}\\n")
"""


def klayout(script, tmp_path, **values):
    args = [KLAYOUT, "-b", "-r", str(script)]
    for key, value in values.items():
        args += ["-rd", f"{key}={value}"]
    return subprocess.run(args, capture_output=True, text=True, cwd=tmp_path)


def build(tmp_path, dense=False, seal=True):
    assert KLAYOUT, "the layout viewer (klayout) is not on the PATH"
    make = tmp_path / "make.py"
    make.write_text(f"DIR = {str(tmp_path)!r}\nDENSE = {dense}\nSEAL = {seal}\n" + MAKE)
    result = klayout(make, tmp_path)
    assert result.returncode == 0, result.stderr
    return klayout(ROOT / "flow" / "fill_region.py", tmp_path, design=tmp_path / "design.gds",
                   fills=tmp_path / "fill.gds", layer="Metal2", top="chip", output=tmp_path / "region.gds")


def rules(tmp_path):
    read = tmp_path / "read.py"
    read.write_text(f"DIR = {str(tmp_path)!r}\n" + READ)
    result = klayout(read, tmp_path)
    assert result.returncode == 0, result.stderr
    return dict((k, int(v)) for k, v in (line.split() for line in (tmp_path / "rules.txt").read_text().splitlines()))


def test_short_windows_filled_by_the_rules(tmp_path):
    result = build(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "windows under 30%" in result.stdout
    found = rules(tmp_path)
    assert found.pop("pieces") > 10000
    assert found == {key: 0 for key in found}, found


def test_full_windows_left_alone(tmp_path):
    result = build(tmp_path, dense=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 windows under 30%, 0 pieces" in result.stdout
    assert rules(tmp_path)["pieces"] == 0


def test_no_seal_ring_fails(tmp_path):
    result = build(tmp_path, seal=False)
    assert result.returncode != 0
    assert "no seal ring" in result.stdout + result.stderr
    assert not (tmp_path / "region.gds").exists()
