#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
PEAK_FACTOR = 1.25       # peak-workload power over the workload's
SHARE = 0.70             # of the technology LEF's DC limit
TOLERANCE = 0.002        # um, node positions against shape edges
BUCKET = 20.0            # um, side of the squares that index shapes
SNAP = 4.0               # um, farthest that the solver puts a via's node outside the via: half the
                         # 7.56 um pitch of the stacked vias below, whose grid the node takes
WORST = 10


class CheckError(Exception):
    pass


# TECHNOLOGY LEF
def index_box(table, key, box, item):
    for column in range(int((box[0] - TOLERANCE) // BUCKET), int((box[2] + TOLERANCE) // BUCKET) + 1):
        for row in range(int((box[1] - TOLERANCE) // BUCKET), int((box[3] + TOLERANCE) // BUCKET) + 1):
            table[(*key, column, row)].append(item)


def inside(point, box):
    return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE


def near(point, box, distance):
    return box[0] - distance <= point[0] <= box[2] + distance and box[1] - distance <= point[1] <= box[3] + distance


class Technology:
    def __init__(self, path):
        self.kind = {}           # layer -> ROUTING or CUT
        self.limit = {}          # layer -> mA per um of width, or mA per cut
        self.order = []          # routing and cut layers, bottom up
        self.vias = {}           # fixed via -> (layer pair, cuts, half width, half height)
        text = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace"))
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
            if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                continue
            self.kind[name] = kind.group(1)
            self.order.append(name)
            density = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
            if density:
                if len(density) != 1 or not re.fullmatch(r"\s*[0-9.eE+-]+\s*", density[0]):
                    raise CheckError(f"cannot read the DCCURRENTDENSITY of {name}: '{density[0].strip()}'")
                self.limit[name] = float(density[0])
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            self.vias[name] = self.fixed_via(body)
        if not self.limit:
            raise CheckError(f"no DCCURRENTDENSITY in {path}")

    def fixed_via(self, body):
        layers = []
        cuts = 0
        extent = [0.0, 0.0]
        current = None
        for line in body.splitlines():
            if match := re.match(r"\s*LAYER\s+(\S+)", line):
                current = match.group(1)
                layers.append(current)
            elif match := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line):
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                extent = [max(extent[0], abs(x0), abs(x1)), max(extent[1], abs(y0), abs(y1))]
                cuts += self.kind.get(current) == "CUT"
        metals = [layer for layer in layers if self.kind.get(layer) == "ROUTING"]
        if len(metals) != 2 or not cuts:
            return None
        return self.pair(*metals), cuts, extent[0], extent[1]

    def pair(self, first, second):
        return tuple(sorted((first, second), key=self.order.index))

    def cut_between(self, pair):
        low, high = (self.order.index(layer) for layer in pair)
        between = self.order[low + 1:high]
        if len(between) != 1 or self.kind[between[0]] != "CUT":
            raise CheckError(f"no single cut layer between {pair[0]} and {pair[1]}")
        return between[0]


# CELL LEFS
def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if match := re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body):
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


# DEF
class Layout:
    def __init__(self, path, nets, technology, sizes):
        self.technology = technology
        self.shapes = defaultdict(list)       # (net, layer, bucket) -> [(x0, y0, x1, y1)] in um
        self.vias = defaultdict(list)         # (net, layer pair, bucket) -> [(number, box, cuts)]
        self.instances = defaultdict(list)    # bucket -> [box]
        self.via_count = 0
        text = Path(path).read_text(errors="replace")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise CheckError(f"{path} has no UNITS line")
        self.scale = 1.0 / int(units.group(1))
        self.via_kinds = dict(technology.vias)
        self.read_vias(text)
        self.read_components(text, sizes)
        section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.S | re.M)
        if not section:
            raise CheckError(f"{path} has no SPECIALNETS section")
        found = set()
        for statement in section.group(1).split(";"):
            statement = statement.strip()
            match = re.match(r"-\s+(\S+)", statement)
            if match and match.group(1) in nets:
                found.add(match.group(1))
                self.read_net(match.group(1), statement)
        if missing := set(nets) - found:
            raise CheckError(f"{path} has no special net {', '.join(sorted(missing))}")

    def read_vias(self, text):
        section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.S | re.M)
        if not section:
            return
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, body = match.groups()
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if layers:
                numbers = {}
                for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
                    found = re.search(r"\+\s*" + key + r"((?:\s+\d+){%d})" % count, body)
                    numbers[key] = [int(value) for value in found.group(1).split()] if found else None
                if not numbers["CUTSIZE"] or not numbers["ENCLOSURE"]:
                    raise CheckError(f"cannot read via {name}")
                rows, columns = numbers["ROWCOL"] or (1, 1)
                spacing = numbers["CUTSPACING"] or (0, 0)
                enclosure = numbers["ENCLOSURE"]
                width = columns * numbers["CUTSIZE"][0] + (columns - 1) * spacing[0] + 2 * max(enclosure[0], enclosure[2])
                height = rows * numbers["CUTSIZE"][1] + (rows - 1) * spacing[1] + 2 * max(enclosure[1], enclosure[3])
                self.via_kinds[name] = (self.technology.pair(layers.group(1), layers.group(3)), rows * columns,
                                        width * self.scale / 2, height * self.scale / 2)
                continue
            rects = re.findall(r"\+\s*RECT\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", body)
            metals = sorted({layer for layer, _ in rects if self.technology.kind.get(layer) == "ROUTING"})
            cuts = sum(1 for layer, _ in rects if self.technology.kind.get(layer) == "CUT")
            values = [abs(int(value)) for _, box in rects for value in re.findall(r"-?\d+", box)]
            if len(metals) != 2 or not cuts:
                raise CheckError(f"cannot read the cuts of via {name}")
            half = max(values) * self.scale
            self.via_kinds[name] = (self.technology.pair(*metals), cuts, half, half)

    def read_components(self, text, sizes):
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
        if not section:
            raise CheckError("the layout has no COMPONENTS section")
        placed = re.compile(r"-\s+\S+\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
        for statement in section.group(1).split(";"):
            match = placed.search(statement)
            if not match:
                continue
            master, x, y, orientation = match.groups()
            if master not in sizes:
                raise CheckError(f"no LEF size for {master}")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) * self.scale, int(y) * self.scale
            index_box(self.instances, (), (x0, y0, x0 + width, y0 + height), (x0, y0, x0 + width, y0 + height))

    def read_net(self, net, statement):
        for part in re.split(r"\+\s*ROUTED\b|\bNEW\b|\+\s*FIXED\b|\+\s*COVER\b|\+\s*SHIELD\s+\S+", statement)[1:]:
            part = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", part)
            part = re.sub(r"\+\s*USE\s+\S+", " ", part)
            words = part.split()
            if len(words) < 2:
                continue
            layer, width = words[0], words[1]
            if self.technology.kind.get(layer) != "ROUTING" or not width.isdigit():
                raise CheckError(f"cannot read the wiring of {net}: '{' '.join(words[:8])}'")
            half = int(width) * self.scale / 2
            points = []
            rest = " ".join(words[2:])
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w$]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                     r"\s+STEP\s+(\d+)\s+(\d+))?", rest):
                if token.group(1) is not None:
                    x = points[-1][0] if token.group(1) == "*" else int(token.group(1)) * self.scale
                    y = points[-1][1] if token.group(2) == "*" else int(token.group(2)) * self.scale
                    points.append((x, y))
                    continue
                via = token.group(3)
                if self.via_kinds.get(via) is None:
                    raise CheckError(f"cannot find the cuts of via {via} on {net}")
                pair, cuts, half_width, half_height = self.via_kinds[via]
                x, y = points[-1]
                columns, rows = int(token.group(4) or 1), int(token.group(5) or 1)
                step_x, step_y = (int(token.group(6) or 0) * self.scale, int(token.group(7) or 0) * self.scale)
                for column in range(columns):
                    for row in range(rows):
                        cx, cy = x + column * step_x, y + row * step_y
                        box = (cx - half_width, cy - half_height, cx + half_width, cy + half_height)
                        self.via_count += 1
                        index_box(self.vias, (net, pair), box, (self.via_count, box, cuts, (cx, cy)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                index_box(self.shapes, (net, layer), box, box)

    @staticmethod
    def bucket(point):
        return int(point[0] // BUCKET), int(point[1] // BUCKET)

    def width(self, net, layer, start, end):
        """Width of the narrowest wire that holds both ends, across the segment's direction."""
        horizontal = abs(end[1] - start[1]) <= abs(end[0] - start[0])
        widths = [(box[3] - box[1]) if horizontal else (box[2] - box[0])
                  for box in self.shapes.get((net, layer, *self.bucket(start)), [])
                  if inside(start, box) and inside(end, box)]
        return min(widths) if widths else None

    def via(self, net, pair, first, second, layers):
        """The via that holds both nodes, else one of them; the solver may snap a node to its layer's grid."""
        either = None
        for point in (first, second):
            for item in self.vias.get((net, pair, *self.bucket(point)), []):
                if inside(first, item[1]) and inside(second, item[1]):
                    return item
                if either is None and inside(point, item[1]):
                    either = item
        return either or self.snapped_via(net, pair, first, second, layers)

    def snapped_via(self, net, pair, first, second, layers):
        """A via that neither node lies in: each node sits on a wire of its own layer within SNAP of the via,
        and both wires cover the via. The solver puts a stacked via's node on the lower stack's grid."""
        candidates = {}
        for point in (first, second):
            column, row = self.bucket(point)
            for key in [(net, pair, column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]:
                for item in self.vias.get(key, []):
                    candidates[item[0]] = item
        middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
        best = None
        for item in candidates.values():
            box = item[1]
            if not all(near(point, box, SNAP) and self.wire_over(net, layer, point, box)
                       for point, layer in zip((first, second), layers)):
                continue
            distance = math.dist(middle, item[3])
            if best is None or distance < best[0]:
                best = (distance, item)
        return best[1] if best else None

    def wire_over(self, net, layer, point, box):
        """A wire of the layer that holds the point and covers the via's box."""
        return any(inside(point, wire) and wire[0] <= box[0] + TOLERANCE and box[2] - TOLERANCE <= wire[2]
                   and wire[1] <= box[1] + TOLERANCE and box[3] - TOLERANCE <= wire[3]
                   for wire in self.shapes.get((net, layer, *self.bucket(point)), []))

    def landing(self, net, layer, start, end):
        """Width of a via's metal that holds both ends: a stacked via's middle layers are wires of its size."""
        horizontal = abs(end[1] - start[1]) <= abs(end[0] - start[0])
        widths = []
        for key in self.via_keys(net, layer, start):
            for _, box, _, _ in self.vias.get(key, []):
                if inside(start, box) and inside(end, box):
                    widths.append((box[3] - box[1]) if horizontal else (box[2] - box[0]))
        return min(widths) if widths else None

    def via_keys(self, net, layer, point):
        index = self.technology.order.index(layer)
        for other in self.technology.order[index - 2:index] + self.technology.order[index + 2:index + 3]:
            if self.technology.kind.get(other) == "ROUTING" and other != layer:
                yield (net, self.technology.pair(layer, other), *self.bucket(point))

    def touches_instance(self, first, second):
        """A segment that ends in a cell, pad or macro joins the grid to that instance's own pins."""
        return any(inside(point, box) for point in (first, second) for box in self.instances.get(self.bucket(point), []))


# CURRENTS
def judge(net, path, layout, technology, factor):
    rows = []
    through = defaultdict(float)     # via number -> milliamperes
    found_vias = {}
    unmatched = defaultdict(int)
    internal = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [cell.strip() for cell in next(reader, [])]
        if header != HEADER:
            raise CheckError(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(HEADER):
                raise CheckError(f"{path} line {number}: {len(row)} fields")
            try:
                first = (float(row[1]), float(row[2]))
                second = (float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{path} line {number}: cannot read '{','.join(row)}'") from None
            if not all(math.isfinite(value) for value in (*first, *second, amperes)):
                raise CheckError(f"{path} line {number}: a value is not finite")
            milliamperes = amperes * 1e3 * factor
            layers = (row[0].strip(), row[3].strip())
            if layers[0] == layers[1]:
                layer = layers[0]
                if technology.kind.get(layer) != "ROUTING" or layer not in technology.limit:
                    raise CheckError(f"{path} line {number}: no current limit for layer {layer}")
                if first == second:
                    continue
                width = layout.width(net, layer, first, second) or layout.landing(net, layer, first, second)
                if width is None:
                    if layout.touches_instance(first, second):
                        internal += 1
                    else:
                        unmatched[layer] += 1
                    continue
                limit = technology.limit[layer] * width
                where = f"{layer} {width:g} um wide, ({first[0]:g} {first[1]:g}) to ({second[0]:g} {second[1]:g})"
                rows.append((milliamperes / limit, net, where, milliamperes, limit))
            else:
                if any(technology.kind.get(layer) != "ROUTING" for layer in layers):
                    raise CheckError(f"{path} line {number}: unknown layers {layers}")
                pair = technology.pair(*layers)
                cut = technology.cut_between(pair)
                if cut not in technology.limit:
                    raise CheckError(f"{path} line {number}: no current limit for layer {cut}")
                via = layout.via(net, pair, first, second, layers)
                if via is None:
                    if layout.touches_instance(first, second):
                        internal += 1
                    else:
                        unmatched[cut] += 1
                    continue
                through[via[0]] += milliamperes
                found_vias[via[0]] = (cut, via[2], via[3])

    # The solver can split a via array into several resistors, so their currents add up.
    for number, milliamperes in through.items():
        cut, cuts, (x, y) = found_vias[number]
        limit = technology.limit[cut] * cuts
        rows.append((milliamperes / limit, net, f"{cut} {cuts} cuts at ({x:g} {y:g})", milliamperes, limit))
    if not rows:
        raise CheckError(f"{path}: no segment")
    return rows, unmatched, internal


def main():
    parser = argparse.ArgumentParser(description="current density of the supply grid against the technology LEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the currents were solved on")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF files of the cells, pads and macros")
    parser.add_argument("--net", action="append", required=True, help="NET=CSV of segment currents in amperes")
    parser.add_argument("--ratio", type=float, default=1.0, help="further scale, the burst's power over the workload's")
    args = parser.parse_args()

    factor = PEAK_FACTOR * args.ratio
    faults = []
    rows = []
    try:
        if args.ratio < 1.0:
            raise CheckError(f"ratio {args.ratio} would scale the currents down")
        nets = dict(item.split("=", 1) for item in args.net)
        for net, path in nets.items():
            if not Path(path).is_file():
                raise CheckError(f"missing current file {path} for {net}")
        for path in [args.lef, args.layout, *args.cell_lef]:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        technology = Technology(args.lef)
        layout = Layout(args.layout, list(nets), technology, read_sizes(args.cell_lef))
        for net, path in nets.items():
            found, unmatched, internal = judge(net, path, layout, technology, factor)
            rows.extend(found)
            print(f"{net}: {len(found)} wires and vias judged, {internal} segments into cells, pads and macros left to their own views")
            for layer, count in sorted(unmatched.items()):
                faults.append(f"{net}: {count} segments on {layer} match no wire or via of the layout")
    except (CheckError, OSError, ValueError) as error:
        faults.append(str(error))

    if rows:
        rows.sort(reverse=True)
        print(f"worst {min(WORST, len(rows))} at {factor:g} times the workload's currents, "
              f"against {SHARE:.0%} of the LEF limit")
        print(f"{'of limit':>8}  {'mA':>9}  {'limit mA':>9}  net  where")
        for share, net, where, milliamperes, limit in rows[:WORST]:
            print(f"{share:8.1%}  {milliamperes:9.4f}  {limit:9.4f}  {net}  {where}")
        print(f"worst per layer at {factor:g} times the workload's currents, against {SHARE:.0%} of the LEF limit")
        print(f"{'layer':9}  {'of limit':>8}  {'mA':>9}  {'limit mA':>9}  net  where")
        layers = {}
        for row in rows:
            layers.setdefault(row[2].split()[0], row)
        for layer in sorted(layers, key=technology.order.index):
            share, net, where, milliamperes, limit = layers[layer]
            print(f"{layer:9}  {share:8.1%}  {milliamperes:9.4f}  {limit:9.4f}  {net}  {where}")
        over = [row for row in rows if row[0] > SHARE]
        if over:
            faults.append(f"{len(over)} wires and vias over {SHARE:.0%} of their limit, the worst at "
                          f"{over[0][0]:.0%} of it ({over[0][2]})")

    for fault in faults:
        print(f"error: {fault}")
    if faults:
        print("current_density FAIL")
        return 1
    print(f"current_density PASS: {len(rows)} wires and vias, the worst at {rows[0][0]:.1%} of the LEF limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
