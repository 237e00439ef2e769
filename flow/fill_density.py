"""Coverage that the fill gives, per layer: over the die, and in each 800 um window at a 400 um step.

Run in the layout viewer with -rd gds and -rd report, after the fill merge. A layer's coverage counts
its drawn and fill shapes, less its slits, as the kit's density rules describe (Activ, Metal1 to
Metal5: at least 35% over the die, at least 25% and at most 75% (Activ 65%) in any window; Metal1
to Metal5 at most 60% over the die, Activ 55%). This is the fill stage's own account of what it
placed, for judging a fill before the hours that the deck takes; it is no check and passes nothing:
the kit's density deck, run by the sign-off command, is the judge. A figure outside those bounds is
marked, and the build goes on, so that the deck can run on the GDS.
"""
import klayout.db as db

LAYERS = {  # name: (drawn, fill, slit), (min die, max die), (min window, max window)
    "Activ": ((1, 0), (1, 22), None, (0.35, 0.55), (0.25, 0.65)),
    "Metal1": ((8, 0), (8, 22), (8, 24), (0.35, 0.60), (0.25, 0.75)),
    "Metal2": ((10, 0), (10, 22), (10, 24), (0.35, 0.60), (0.25, 0.75)),
    "Metal3": ((30, 0), (30, 22), (30, 24), (0.35, 0.60), (0.25, 0.75)),
    "Metal4": ((50, 0), (50, 22), (50, 24), (0.35, 0.60), (0.25, 0.75)),
    "Metal5": ((67, 0), (67, 22), (67, 24), (0.35, 0.60), (0.25, 0.75)),
}
STEP = 400.0


class Tiles(db.TileOutputReceiver):
    def __init__(self):
        self.area = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.area[(ix, iy)] = obj * dbu * dbu


layout = db.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
top = layout.top_cell()
die = top.bbox()
die_um = die.width() * layout.dbu, die.height() * layout.dbu
lines = [f"die {die_um[0]:.3f} x {die_um[1]:.3f} um; windows 800 um at a {STEP:.0f} um step"]
for name, (drawn, fill, slit, die_bounds, window_bounds) in LAYERS.items():
    tp = db.TilingProcessor()
    tp.tile_size(STEP, STEP)
    tp.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    tp.frame = db.DBox(0, 0, die_um[0], die_um[1]).moved(die.left * layout.dbu, die.bottom * layout.dbu)
    tp.threads = 4
    tp.input("d", top.begin_shapes_rec(layout.layer(*drawn)))
    tp.input("f", top.begin_shapes_rec(layout.layer(*fill)))
    expression = "(d + f).merged"
    if slit is not None:
        tp.input("s", top.begin_shapes_rec(layout.layer(*slit)))
        expression = f"({expression} - s)"
    receiver = Tiles()
    tp.output("o", receiver)
    tp.queue(f"_output(o, ({expression} & _tile).area)")
    tp.execute(f"coverage of {name}")
    if not receiver.area:
        raise RuntimeError(f"fill density: no tile of {name} was reported")
    nx = max(ix for ix, _ in receiver.area) + 1
    ny = max(iy for _, iy in receiver.area) + 1
    total = sum(receiver.area.values()) / (die_um[0] * die_um[1])
    windows = []
    for ix in range(nx - 1):
        for iy in range(ny - 1):
            x0, y0 = ix * STEP, iy * STEP
            w = min(x0 + 2 * STEP, die_um[0]) - x0
            h = min(y0 + 2 * STEP, die_um[1]) - y0
            covered = sum(receiver.area.get((ix + a, iy + b), 0.0) for a in (0, 1) for b in (0, 1))
            windows.append((covered / (w * h), x0, y0))
    if not windows:
        raise RuntimeError(f"fill density: the die is smaller than one window")
    low, high = min(windows), max(windows)
    verdict = "within the bounds"
    if total < die_bounds[0] or low[0] < window_bounds[0]:
        verdict = "BELOW a lower bound"
    if total > die_bounds[1] or high[0] > window_bounds[1]:
        verdict = "ABOVE an upper bound"
    lines.append(
        f"{name:7s} die {100 * total:6.2f}%  windows {100 * low[0]:6.2f}% at ({low[1]:.0f}, {low[2]:.0f}) to "
        f"{100 * high[0]:6.2f}% at ({high[1]:.0f}, {high[2]:.0f})  {verdict}"
    )
with open(report, "w") as out:  # noqa: F821
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
