#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import GRAM, RATEBUF, read_sizes  # noqa: E402

# UNITS
# The first pattern that matches a name under u_core takes the cell.
UNITS = [
    ("u_link", r"u_link\.", 0x1f77b4),
    ("u_cmdfifo", r"u_cmdfifo\.", 0x17becf),
    ("u_ratebuf[0], collar", r"u_(ratebuf|rb_collar)\[0\]\.", 0x2ca02c),
    ("u_ratebuf[1], collar", r"u_(ratebuf|rb_collar)\[1\]\.", 0x98df8a),
    ("u_dec[0]", r"u_dec\[0\]\.", 0xff7f0e),
    ("u_dec[1]", r"u_dec\[1\]\.", 0x9467bd),
    ("u_merge[0], [1]", r"u_merge\[\d\]\.", 0xe377c2),
    ("u_gram_g, u_arb", r"u_gram_g\[\d\]\.(?!u_collar_c)", 0x8c564b),
    ("u_gram_g.u_collar_c", r"u_gram_g\[\d\]\.u_collar_c\[\d\]\.", 0xbcbd22),
    ("u_scanout", r"u_scanout\.", 0xd62728),
    ("u_cfg", r"u_cfg\.", 0x393b79),
    ("u_tap", r"u_tap\.", 0x6baed6),
    ("u_mbist", r"u_mbist\.", 0x637939),
]
OTHER = ("top level, resets", 0x000000)
SUPPORT = ("clock tree, repair", 0xc0c0c0)
UNIT_PATTERNS = [(index, re.compile(pattern)) for index, (_, pattern, _) in enumerate(UNITS)]

# Names of the repair, clock-tree and antenna cells that the layout steps add at the top.
SUPPORT_NAMES = re.compile(r"^(clkbuf|clkload|rebuffer|hold|fanout|load_slew|remap|split|wire|max_length|"
                           r"ANTENNA|PHY_|TAP_|input|output)")
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)")
PAD_MASTERS = re.compile(r"^sg13g2_(IOPad|Corner|Filler)")
BOND_MASTER = "bondpad_70x70"

# MODES
MODES = {"func": 0xe31a1c, "shift": 0x1f4fd0, "bist": 0x00a000}
SLOW_CORNER = "slow_1p08V_125C"

# PICTURE
IMAGE_WIDTH = 1200
LEGEND_UM = 1250.0
MARGIN_UM = 40.0


def read_def(path):
    """Cells, port locations, blockages, regions and top-metal straps of a DEF, in microns."""
    design = {"components": [], "pins": {}, "blockages": [], "regions": {}, "straps": []}
    units = 1000.0
    section = None
    entry = ""
    strap = re.compile(r"(?:ROUTED|NEW)\s+(TopMetal[12])\s+(\d+)\s+\+\s+SHAPE\s+(?:STRIPE|RING)\s+"
                       r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(v) / units for v in re.findall(r"-?\d+", line)]
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                for name in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "SPECIALNETS"):
                    if line.startswith(name + " "):
                        section = name
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "SPECIALNETS":
                match = strap.search(line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if int(width) > 0:
                        design["straps"].append((layer, [float(v) / units for v in (x1, y1, x2, y2)]))
                continue

            entry += line
            if ";" not in line:
                continue
            text, entry = entry, ""
            if section == "COMPONENTS":
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name.replace("\\", ""), master, float(x) / units,
                                                 float(y) / units, orient))
            elif section == "PINS":
                match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if match:
                    design["pins"][match.group(1).replace("\\", "")] = (float(match.group(2)) / units,
                                                                       float(match.group(3)) / units)
            elif section == "BLOCKAGES":
                match = re.search(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+"
                                  r"\(\s*(\S+)\s+(\S+)\s*\)", text, re.S)
                if match:
                    soft = "SOFT" in match.group(1) or "PARTIAL" in match.group(1)
                    design["blockages"].append((soft, [float(v) / units for v in match.groups()[1:]]))
            elif section == "REGIONS":
                match = re.search(r"-\s+(\S+)(.*)", text, re.S)
                if match:
                    values = [float(v) / units for v in re.findall(r"-?\d+", match.group(2))]
                    design["regions"][match.group(1)] = [values[i:i + 4] for i in range(0, len(values) - 3, 4)]
    if "die" not in design or not design["components"]:
        raise SystemExit(f"{path}: no die area or no components")
    return design


def cell_box(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def unit_of(name):
    if not name.startswith("u_core."):
        return None
    local = name[len("u_core."):]
    for index, pattern in UNIT_PATTERNS:
        if pattern.match(local):
            return index
    return len(UNITS)


# TIMING REPORTS
def worst_setup(report_json, mode):
    """Slack, start and end pin of the mode's worst setup check at the slow corner."""
    report = json.loads(Path(report_json).read_text())
    items = report["checks"]["slack"]["items"]
    found = []
    for item in items:
        kind, _, rest = item["name"].partition("/")
        if kind not in ("setup", "output_setup") or rest != f"{mode}/{SLOW_CORNER}":
            continue
        match = re.match(r"(-?[\d.]+) ns \(.*?\), (\S+) to (\S+)$", item["text"])
        if not match:
            raise SystemExit(f"{report_json}: cannot read {item['name']}: {item['text']}")
        found.append((float(match.group(1)), match.group(2), match.group(3), match.group(1)))
    if not found:
        raise SystemExit(f"{report_json}: no setup slack for {mode} at {SLOW_CORNER}")
    return min(found)


def read_paths(report):
    """Paths of a timing report: start, end, slack and the pins from start to end, in order."""
    paths = []
    text = Path(report).read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \(", block, re.M)
        arrival = block.split("data arrival time")[0]
        if not (start and end and slack) or "recovery check" in block or "removal check" in block:
            continue
        pins = re.findall(r"^\s+(?:[-\d.]+\s+)+[\^v]\s+(\S+)\s+\(", arrival, re.M)
        paths.append({"start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)), "pins": pins})
    return paths


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def find_path(timing_dir, mode, slack, start, end):
    """The mode's worst path in its own report. A path under a max-delay exception appears in every mode
    with the same slack but may fall outside a mode's listed paths, so the other modes' reports at the
    same corner are searched next for the same start, end and slack."""
    own = Path(timing_dir) / mode / SLOW_CORNER / "setup.rpt"
    if not own.exists():
        raise SystemExit(f"{mode}: no setup report {own}")
    for source in [mode] + [other for other in MODES if other != mode]:
        report = Path(timing_dir) / source / SLOW_CORNER / "setup.rpt"
        if not report.exists():
            continue
        for path in read_paths(report):
            if (path["start"] == instance_of(start) and path["end"] == instance_of(end)
                    and abs(path["slack"] - slack) < 0.001 and path["pins"]):
                return path, report
    raise SystemExit(f"{mode}: worst setup path {start} to {end} ({slack} ns) is in no setup report "
                     f"under {timing_dir} at {SLOW_CORNER}")


# DRAWING
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, name, fill, frame, width=1, style=None):
        index = len(self.styles) + 1
        self.styles.append({"name": name, "source": f"{index}/0", "fill": fill, "frame": frame,
                            "width": width, "style": style})
        return self.layout.layer(index, 0)

    def outline(self, layer, box):
        # Outlines are drawn as zero-width paths, since a hollow fill pattern did not take effect.
        corners = [db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom), db.DPoint(box.right, box.top),
                   db.DPoint(box.left, box.top), db.DPoint(box.left, box.bottom)]
        self.top.shapes(layer).insert(db.DPath(corners, 0))

    def text(self, layer, string, x, y, size, rotate=False):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        text.size = size
        self.top.shapes(layer).insert(text)

    def save(self, path, area, width=IMAGE_WIDTH):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", "2")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        dashed = view.add_line_style("dashed", 0b111111000000, 12)
        dotted = view.add_line_style("dotted", 0b1100, 4)
        styles = {None: 0, "dashed": dashed, "dotted": dotted}
        # The view draws its layers in list order, the last on top.
        for style in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = style["source"]
            node.name = style["name"]
            node.fill_color = style["fill"]
            node.frame_color = style["frame"]
            node.dither_pattern = 0
            node.line_style = styles[style["style"]]
            node.width = style["width"]
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(str(path), width, height, 0, 1, 0, area, False)


def draw_floorplan(picture, design, sizes, path_view=False):
    """Cells by unit, macros, pads, straps, blockages and regions; returns the legend's rows."""
    x1, y1, x2, y2 = design["die"]
    text_size = (x2 - x1) / 80

    # LAYERS, BOTTOM UP
    macro_layer = picture.layer("macros", 0xf0f0f0, 0x202020, 2)
    strap_layers = {"TopMetal1": picture.layer("TopMetal1", 0xd8b070, 0xd8b070),
                    "TopMetal2": picture.layer("TopMetal2", 0x90a8d8, 0x90a8d8)}
    support_layer = picture.layer(SUPPORT[0], SUPPORT[1], SUPPORT[1])
    unit_layers = []
    for label, _, colour in UNITS + [(OTHER[0], None, OTHER[1])]:
        if path_view:
            colour = blend(colour, 0.35)
        unit_layers.append(picture.layer(label, colour, colour))
    pad_layer = picture.layer("pad ring", 0xe8e8e8, 0x808080)
    bond_layer = picture.layer("bond pads", 0xffffff, 0x606060)
    halo_layer = picture.layer("halos", 0xffffff, 0xb00000)
    soft_layer = picture.layer("soft blockages", 0xffffff, 0x9000b0, 1, "dashed")
    region_layer = picture.layer("regions", 0xffffff, 0x000000, 2, "dotted")
    label_layer = picture.layer("labels", 0xffffff, 0xffffff)
    die_layer = picture.layer("die", 0xffffff, 0x000000)

    picture.outline(die_layer, db.DBox(x1, y1, x2, y2))

    # CELLS
    counts = [0] * (len(UNITS) + 1)
    macros = []
    for name, master, x, y, orient in design["components"]:
        if FILL_MASTERS.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master} ({name})")
        box = cell_box(master, x, y, orient, sizes)
        if master in (GRAM, RATEBUF):
            macros.append((name, box))
            picture.top.shapes(macro_layer).insert(box)
        elif master == BOND_MASTER:
            picture.outline(bond_layer, box)
        elif PAD_MASTERS.match(master):
            picture.top.shapes(pad_layer).insert(box)
        else:
            unit = unit_of(name)
            if unit is None:
                unit = None if SUPPORT_NAMES.match(name) else len(UNITS)
            if unit is None:
                picture.top.shapes(support_layer).insert(box)
            else:
                counts[unit] += 1
                picture.top.shapes(unit_layers[unit]).insert(box)
    if len(macros) != 11:
        raise SystemExit(f"expected 11 macros, found {len(macros)}")

    # MACRO NAMES
    for name, box in macros:
        short = name.replace("u_core.", "").replace(".u_ram.u_sram", "").replace(".u_sram", "")
        if box.width() < box.height():
            picture.text(label_layer, short, box.center().x + text_size / 2, box.bottom + box.height() * 0.15,
                         text_size * 1.1, rotate=True)
        else:
            lines = short.split(".")
            for row, line in enumerate(lines):
                picture.text(label_layer, line, box.left + box.width() * 0.12,
                             box.center().y + (len(lines) / 2 - row - 1) * text_size * 2.0, text_size * 1.5)

    # STRAPS
    for layer, (sx1, sy1, sx2, sy2) in design["straps"]:
        picture.top.shapes(strap_layers[layer]).insert(db.DPath([db.DPoint(sx1, sy1), db.DPoint(sx2, sy2)], 0))

    # BLOCKAGES AND REGIONS
    for soft, (bx1, by1, bx2, by2) in design["blockages"]:
        picture.outline(soft_layer if soft else halo_layer, db.DBox(bx1, by1, bx2, by2))
    for name, boxes in design["regions"].items():
        for rx1, ry1, rx2, ry2 in boxes:
            picture.outline(region_layer, db.DBox(rx1, ry1, rx2, ry2))

    rows = [("units", None, None)]
    for index, (label, _, colour) in enumerate(UNITS):
        rows.append((label, "solid", blend(colour, 0.35) if path_view else colour))
    rows.append((OTHER[0], "solid", blend(OTHER[1], 0.35) if path_view else OTHER[1]))
    rows.append((SUPPORT[0], "solid", SUPPORT[1]))
    rows += [("floorplan", None, None),
             ("macro and its name", "macro", 0x202020),
             ("macro halo", "frame", 0xb00000),
             ("soft blockage", "dashed", 0x9000b0),
             ("region (fence)", "dotted", 0x000000),
             ("pad ring, bond pads", "pad", 0x808080),
             ("TopMetal1 strap", "line", 0xd8b070),
             ("TopMetal2 strap", "line", 0x90a8d8)]
    for index, count in enumerate(counts):
        print(f"{(UNITS[index][0] if index < len(UNITS) else OTHER[0]):24} {count:8,} cells")
    return rows, label_layer


def blend(colour, share):
    """Colour moved towards white, keeping the given share of itself."""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(255 - (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def draw_legend(picture, rows, x, top, size):
    label_layer = picture.layer("legend labels", 0xffffff, 0xffffff)
    row_height = size * 2.1
    y = top
    for label, kind, colour in rows:
        if kind is None:
            y -= row_height * 0.4
            for line in label.split("\n"):
                picture.text(label_layer, line, x, y, size * 1.15)
                y -= row_height
            continue
        swatch = db.DBox(x, y, x + size * 2.2, y + size * 1.2)
        if kind == "solid":
            layer = picture.layer(label, colour, colour)
            picture.top.shapes(layer).insert(swatch)
        elif kind in ("macro", "pad"):
            layer = picture.layer(label, 0xf0f0f0 if kind == "macro" else 0xe8e8e8, colour, 2 if kind == "macro" else 1)
            picture.top.shapes(layer).insert(swatch)
        elif kind == "frame":
            picture.outline(picture.layer(label, 0xffffff, colour), swatch)
        elif kind in ("dashed", "dotted"):
            picture.outline(picture.layer(label, 0xffffff, colour, 2 if kind == "dotted" else 1, kind), swatch)
        elif kind in ("line", "path"):
            layer = picture.layer(label, colour, colour)
            middle = swatch.center().y
            line = [db.DPoint(swatch.left, middle), db.DPoint(swatch.right, middle)]
            picture.top.shapes(layer).insert(db.DPath(line, size * 0.35 if kind == "path" else 0))
        for line in label.split("\n"):
            picture.text(label_layer, line, x + size * 3.0, y, size)
            y -= row_height
    return y


def place_label(picture, layer, text, point, size, taken, window):
    """Writes a label beside a point, on its left where the right has no room, and moved down past
    labels already written."""
    width = size * 0.9 * len(text)
    x = point.x + size * 1.2 if point.x + size * 1.2 + width < window.right else point.x - size * 1.2 - width
    y = point.y - size * 0.5
    box = db.DBox(x, y, x + width, y + size * 1.3)
    while any(box.overlaps(other) for other in taken):
        box = box.moved(0, -size * 1.6)
    taken.append(box)
    picture.text(layer, text, box.left, box.bottom, size)


def path_points(path, design, sizes):
    """Centre of every instance along a path, and the chip port at either end."""
    boxes = {}
    wanted = {instance_of(pin) for pin in path["pins"]}
    for name, master, x, y, orient in design["components"]:
        if name in wanted:
            boxes[name] = cell_box(master, x, y, orient, sizes)
    points = []
    for pin in path["pins"]:
        name = instance_of(pin)
        if name in boxes:
            point = boxes[name].center()
        elif name in design["pins"]:
            point = db.DPoint(*design["pins"][name])
        else:
            raise SystemExit(f"path pin {pin}: no instance or port of that name in the DEF")
        if not points or points[-1] != point:
            points.append(point)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="sign-off report.json, for the worst setup paths")
    parser.add_argument("--timing", help="sign-off timing folder, with MODE/CORNER/setup.rpt")
    parser.add_argument("--placement", help="placement picture to write")
    parser.add_argument("--paths", help="worst setup path picture to write")
    args = parser.parse_args()
    if args.paths and not (args.report and args.timing):
        parser.error("--paths needs --report and --timing")

    started = time.time()
    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    x1, y1, x2, y2 = design["die"]
    print(f"read {len(design['components']):,} components in {time.time() - started:.0f} s")

    # PLACEMENT
    if args.placement:
        started = time.time()
        picture = Picture()
        rows, _ = draw_floorplan(picture, design, sizes)
        size = (x2 - x1) / 85
        draw_legend(picture, rows, x2 + MARGIN_UM * 3, y2 - size, size)
        picture.save(args.placement, db.DBox(x1 - MARGIN_UM, y1 - MARGIN_UM, x2 + LEGEND_UM, y2 + MARGIN_UM))
        print(f"placement picture {args.placement} in {time.time() - started:.0f} s")

    # WORST SETUP PATHS
    if args.paths:
        started = time.time()
        paths = []
        for mode in MODES:
            slack, start, end, figure = worst_setup(args.report, mode)
            path, source = find_path(args.timing, mode, slack, start, end)
            points = path_points(path, design, sizes)
            paths.append((mode, figure, path, source.parent.parent.name, points))
            print(f"{mode}: {slack} ns, {start} to {end}, {len(points)} points, from {source}")

        # The paths are short against the die, so the view closes in on them.
        window = db.DBox()
        for *_, points in paths:
            for point in points:
                window += point
        side = min(max(window.width(), window.height()) * 1.3 + 400.0, x2 - x1)
        left = min(max(window.center().x - side / 2, x1), x2 - side)
        bottom = min(max(window.center().y - side / 2, y1), y2 - side)
        window = db.DBox(left, bottom, left + side, bottom + side)
        size = side / 85
        margin = side * MARGIN_UM / (x2 - x1)
        legend = side * LEGEND_UM / (x2 - x1)

        picture = Picture()
        rows, _ = draw_floorplan(picture, design, sizes, path_view=True)
        groups = {}
        for mode, figure, path, source_mode, points in paths:
            groups.setdefault(tuple((point.x, point.y) for point in points), []).append(mode)
        labels = []
        label_background = picture.layer("label background", 0xffffff, 0xffffff)
        path_rows = [(f"worst setup path\nat {SLOW_CORNER}", None, None)]
        for mode, figure, path, source_mode, points in paths:
            modes = groups[tuple((point.x, point.y) for point in points)]
            # Modes that share a path are drawn side by side, so each stays visible.
            shift = db.DVector(size * 0.5, -size * 0.5) * modes.index(mode)
            colour = MODES[mode]
            layer = picture.layer(f"path {mode}", colour, colour)
            picture.top.shapes(layer).insert(db.DPath([point + shift for point in points], size * 0.3))
            mark = db.DVector(size * 0.5, size * 0.5)
            picture.top.shapes(layer).insert(db.DBox(points[0] + shift - mark, points[0] + shift + mark))
            picture.outline(picture.layer(f"end {mode}", colour, colour, 3),
                            db.DBox(points[-1] + shift - mark * 1.4, points[-1] + shift + mark * 1.4))
            note = "" if source_mode == mode else f"\n(pins: {source_mode} report)"
            path_rows.append((f"{mode}: {figure} ns{note}", "path", colour))
            if modes.index(mode) == 0:
                for label, pin, point in (("start", path["start"], points[0]), ("end", path["end"], points[-1])):
                    text = f"{', '.join(modes)} {label}: {pin.replace('u_core.', '')}"
                    labels.append((text, point))
        path_rows.append(("start filled, end open", None, None))
        label_layer = picture.layer("path labels", 0xffffff, 0xffffff)
        taken = []
        for text, point in labels:
            place_label(picture, label_layer, text, point, size, taken, window)
        for box in taken:
            picture.top.shapes(label_background).insert(box.enlarged(size * 0.2, size * 0.2))

        background = picture.layer("legend", 0xffffff, 0xffffff)
        picture.top.shapes(background).insert(db.DBox(window.right, window.bottom - margin,
                                                      window.right + legend, window.top + margin))
        draw_legend(picture, path_rows + rows, window.right + margin * 3, window.top - size, size)
        picture.save(args.paths, db.DBox(window.left - margin, window.bottom - margin,
                                         window.right + legend, window.top + margin))
        print(f"worst setup path picture {args.paths} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
