#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
from floorplan import GRAM, RATEBUF, read_sizes  # noqa: E402

SUPPLY_VOLTS = 1.2
PEAK_FACTOR = 1.25        # the specification's margin on the workload's power
SPEC_DROP_PCT = 2.0       # the specification's static drop limit, at PEAK_FACTOR times the power
DENSITY_SHARE = 0.70      # of the technology LEF's DC limit, at PEAK_FACTOR times the power
RAILS = ("VDD", "VSS")
GROUPS = ("internal", "switching", "leakage")
KINDS = ("clock network", "macros (SRAM)", "pads", "sequential logic", "combinational logic")
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
PAD_MASTERS = re.compile(r"^(sg13g2_(IOPad|Corner|Filler)|bondpad_)")
UNIT_NEIGHBOURS = 25      # logic cells around a top-level cell that name its unit
TIE_MV = 0.001            # the voltage files' resolution
FILL_NAMES = re.compile(r"^(FILLER|DECAP|TAP|PHY|ANTENNA)")

# MAP
IMAGE_WIDTH = 500
TILES = 200               # across the die
LEGEND_UM = 1500.0
STEP_MV = 0.25            # colour step
RAMP = [(0.0, 0x30123b), (0.2, 0x4662d7), (0.4, 0x1ae4b6), (0.6, 0xa4fc3c), (0.8, 0xfaba39), (1.0, 0x7a0403)]


class ReportError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"missing {what}: {path}")
    return path


# POWER
def read_groups(clocks_log):
    """Instances that sign-off counts as clock network or sequential, from its GROUP lines."""
    groups = defaultdict(set)
    with open(need(clocks_log, "clock groups of the power step")) as stream:
        for line in stream:
            if line.startswith("GROUP "):
                _, group, name = line.rstrip("\n").split(" ", 2)
                groups[group].add(name)
    if not groups["clock"] or not groups["sequential"]:
        raise ReportError(f"{clocks_log}: no GROUP clock or GROUP sequential lines")
    return groups


def kind_of(name, cell, groups):
    if cell in (GRAM, RATEBUF):
        return "macros (SRAM)"
    if PAD_MASTERS.match(cell):
        return "pads"
    if name in groups["clock"]:
        return "clock network"
    if name in groups["sequential"]:
        return "sequential logic"
    return "combinational logic"


def read_power(signoff, report):
    """Milliwatts by kind and group, summed over power/instances.tsv."""
    groups = read_groups(signoff / "power" / "clocks.log")
    table = {kind: dict.fromkeys(GROUPS, 0.0) for kind in KINDS}
    path = need(signoff / "power" / "instances.tsv", "instance power table")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, [])
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise ReportError(f"{path}: header {header}, expected {expected}")
        count = 0
        for number, row in enumerate(reader, start=2):
            if len(row) != len(expected):
                raise ReportError(f"{path} line {number}: {len(row)} fields")
            try:
                watts = [float(value) for value in row[2:5]]
            except ValueError:
                raise ReportError(f"{path} line {number}: cannot read '{' '.join(row[2:])}'") from None
            kind = kind_of(row[0], row[1], groups)
            for group, value in zip(GROUPS, watts):
                table[kind][group] += value * 1e3
            count += 1
    if not count:
        raise ReportError(f"{path}: no instance")

    # The sums must give sign-off's own figures, or the reading above is not the one it made.
    figures = report["figures"]
    compare = {f"{group}_power_mw": sum(table[kind][group] for kind in KINDS) for group in GROUPS}
    compare["clock_power_mw"] = sum(table["clock network"].values())
    compare["macro_power_mw"] = sum(table["macros (SRAM)"].values())
    compare["pad_power_mw"] = sum(table["pads"].values())
    compare["sequential_power_mw"] = sum(table["sequential logic"].values())
    compare["combinational_power_mw"] = sum(table["combinational logic"].values())
    compare["power_mw"] = sum(sum(row.values()) for row in table.values())
    for key, value in compare.items():
        if key not in figures:
            raise ReportError(f"report.json has no figure {key}")
        if not math.isclose(value, figures[key], rel_tol=1e-3, abs_tol=1e-4):
            raise ReportError(f"{key}: {value:.4f} mW from instances.tsv, {figures[key]:.4f} mW in report.json")
    return table, count


def workload(report):
    check = report["checks"].get("power")
    if not check:
        raise ReportError("report.json has no power check")
    total = next((item["text"] for item in check["items"] if item["name"] == "total"), None)
    if total is None:
        raise ReportError("report.json: the power check has no total item")
    span = next((note for note in check.get("notes", []) if note.startswith("activity is counted")), "")
    return total, check["status"], span


# DEF AND LEF
def read_macros(def_path, sizes):
    """Die box, and every SRAM's and core supply pad's name and box, in microns."""
    die = None
    units = None
    macros = []
    pads = []
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(need(def_path, "layout DEF")) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif any(master in line for master in (GRAM, RATEBUF, *SUPPLY_PADS.values())):
                match = placed.search(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    found = (name.replace("\\", ""), (float(x), float(y), width, height))
                    if master in (GRAM, RATEBUF):
                        macros.append(found)
                    else:
                        pads.append((next(rail for rail, pad in SUPPLY_PADS.items() if pad == master), *found))
            elif line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        raise ReportError(f"{def_path}: no UNITS or DIEAREA line")
    if not macros or not pads:
        raise ReportError(f"{def_path}: no SRAM or no core supply pad in COMPONENTS")
    die = tuple(value / units for value in die)
    macros = [(name, (x / units, y / units, x / units + width, y / units + height))
              for name, (x, y, width, height) in macros]
    pads = [(rail, name, (x / units, y / units, x / units + width, y / units + height))
            for rail, name, (x, y, width, height) in pads]
    return die, macros, pads


def nearest_macro(point, macros):
    best = None
    for name, (x0, y0, x1, y1) in macros:
        distance = math.hypot(max(x0 - point[0], 0.0, point[0] - x1), max(y0 - point[1], 0.0, point[1] - y1))
        if best is None or distance < best[1]:
            best = (name, distance)
    return best


# IR DROP
def read_ir_log(path):
    text = need(path, "IR log").read_text(errors="replace")
    figures = {}
    for key, label in (("power_w", "Total power"), ("supply_v", "Supply voltage"), ("worst_drop_v", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise ReportError(f"{path}: no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def read_voltages(path, rail, supply):
    """Node names, places and drops in mV; VDD drops below the supply, VSS rises above ground."""
    path = need(path, f"{rail} node voltages")
    names = []
    places = []
    drops = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [cell.strip() for cell in next(reader, [])]
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != expected:
            raise ReportError(f"{path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(expected):
                raise ReportError(f"{path} line {number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ReportError(f"{path} line {number}: cannot read '{','.join(row)}'") from None
            names.append(row[0].replace("\\", ""))
            places.append((x, y))
            drops.append((supply - volts if rail == "VDD" else volts) * 1e3)
    if not drops:
        raise ReportError(f"{path}: no node")
    return names, numpy.array(places), numpy.array(drops)


def unit_of(name):
    if not name.startswith("u_core."):
        return None
    parts = re.split(r"\.(?![^\[]*\])", name)[1:-1]
    return ".".join(parts[:2]) if parts else None


def worst_node(rail, names, places, drops, macros):
    # Nodes that tie with the worst are many (fill and decap cells beside the same rail), so a cell
    # with logic is named where one ties.
    ties = numpy.nonzero(drops >= drops.max() - TIE_MV)[0]
    index = next((int(tie) for tie in ties if not FILL_NAMES.match(names[tie])), int(ties[0]))
    name = names[index]
    point = tuple(places[index])
    unit = unit_of(name)
    if unit is None:
        # A clock-tree or repair cell at the top level takes the unit of the cells around it.
        inside = numpy.array([name.startswith("u_core.") for name in names])
        if inside.any():
            candidates = numpy.nonzero(inside)[0]
            distance = numpy.hypot(places[candidates, 0] - point[0], places[candidates, 1] - point[1])
            around = Counter(unit_of(names[other]) for other in candidates[numpy.argsort(distance)[:UNIT_NEIGHBOURS]])
            unit = f"top level, among {around.most_common(1)[0][0]}"
        else:
            unit = "top level"
    macro, gap = nearest_macro(point, macros)
    return {"rail": rail, "instance": name, "unit": unit, "x": point[0], "y": point[1],
            "drop_mv": float(drops[index]), "macro": macro, "macro_gap_um": gap}


# MAPS
def colour_at(share):
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            channels = [round(((first >> shift) & 0xff) * (1 - weight) + ((second >> shift) & 0xff) * weight)
                        for shift in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return RAMP[-1][1]


def draw_map(path, rail, places, drops, die, macros, pads, scale):
    import klayout.db as db
    from layout_pictures import Picture

    picture = Picture()
    bottom_mv, top_mv = scale
    steps = max(1, math.ceil((top_mv - bottom_mv) / STEP_MV))
    layers = [picture.layer(f"{rail} {bottom_mv + step * STEP_MV:g} mV", colour_at((step + 0.5) / steps),
                            colour_at((step + 0.5) / steps)) for step in range(steps)]
    macro_layer = picture.layer("macros", 0xffffff, 0x000000, 2)
    pad_layer = picture.layer(f"{rail} pads", 0x000000, 0x000000)
    die_layer = picture.layer("die", 0xffffff, 0x000000, 2)
    label_layer = picture.layer("labels", 0xffffff, 0xffffff)

    # TILES
    # Each tile shows the worst node in it, so that a local peak is not averaged away.
    x0, y0, x1, y1 = die
    tile = (x1 - x0) / TILES
    columns = numpy.clip(((places[:, 0] - x0) / tile).astype(int), 0, TILES - 1)
    rows = numpy.clip(((places[:, 1] - y0) / tile).astype(int), 0, TILES - 1)
    worst = numpy.full((TILES, TILES), -1.0)
    numpy.maximum.at(worst, (columns, rows), drops)
    for column, row in zip(*numpy.nonzero(worst >= 0)):
        step = min(max(int((worst[column, row] - bottom_mv) / STEP_MV), 0), steps - 1)
        box = db.DBox(x0 + column * tile, y0 + row * tile, x0 + (column + 1) * tile, y0 + (row + 1) * tile)
        picture.top.shapes(layers[step]).insert(box)

    for _, (mx0, my0, mx1, my1) in macros:
        picture.outline(macro_layer, db.DBox(mx0, my0, mx1, my1))
    for pad_rail, _, box in pads:
        if pad_rail == rail:
            picture.top.shapes(pad_layer).insert(db.DBox(*box))
    picture.outline(die_layer, db.DBox(x0, y0, x1, y1))

    # LEGEND
    size = (x1 - x0) / 28
    left = x1 + size * 1.5
    picture.text(label_layer, f"{rail} drop", left, y1 - size * 1.2, size)
    picture.text(label_layer, "mV", left, y1 - size * 2.6, size)
    swatch = (y1 - y0 - size * 7) / steps
    for step in range(steps):
        bottom = y1 - size * 4 - (step + 1) * swatch
        picture.top.shapes(layers[steps - 1 - step]).insert(db.DBox(left, bottom, left + size * 1.6, bottom + swatch))
    for step in range(0, steps + 1, max(1, round(1 / STEP_MV) // 2)):
        y = y1 - size * 4 - (steps - step) * swatch
        picture.text(label_layer, f"{bottom_mv + step * STEP_MV:g}", left + size * 2.0, y - size * 0.4, size * 0.9)

    picture.top.shapes(pad_layer).insert(db.DBox(left, y0 + size * 0.3, left + size * 1.6, y0 + size * 1.3))
    picture.text(label_layer, f"{rail} pad", left + size * 2.0, y0 + size * 0.3, size * 0.9)

    area = db.DBox(x0 - size * 0.5, y0 - size * 0.5, x1 + LEGEND_UM, y1 + size * 0.5)
    picture.save(path, area, IMAGE_WIDTH)


# CURRENT DENSITY
def read_density(path):
    """The check's worst wire or via per layer, already at its own scale, and its verdict."""
    text = need(path, "current-density log (run make current-density first)").read_text(errors="replace")
    header = re.search(r"^worst per layer at ([\d.]+) times the workload's currents", text, re.M)
    if not header:
        raise ReportError(f"{path}: no per-layer section")
    verdict = re.search(r"^current_density (PASS|FAIL).*$", text, re.M)
    if not verdict:
        raise ReportError(f"{path}: no verdict line")
    rows = []
    block = text[header.end():].splitlines()[2:]
    for line in block:
        match = re.match(r"(\S+)\s+([\d.]+)%\s+([\d.]+)\s+([\d.]+)\s+(\S+)\s+(.*)$", line)
        if not match:
            break
        layer, share, milliamperes, limit, net, where = match.groups()
        rows.append({"layer": layer, "share": float(share), "ma": float(milliamperes), "limit_ma": float(limit),
                     "net": net, "where": where.strip()})
    if not rows:
        raise ReportError(f"{path}: the per-layer section is empty")
    return float(header.group(1)), rows, verdict.group(0)


# SUMMARY
def main():
    parser = argparse.ArgumentParser(description="power, static IR drop and current density of a sign-off run")
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--current-density", required=True, help="log of the current-density check")
    parser.add_argument("--limits", required=True, help="locked limits file, for the sign-off IR bar")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True, help="folder for the summary and the maps")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    out = Path(args.out)
    # A failed run must not leave the last run's summary looking current.
    for name in ("summary.txt", "ir_vdd.png", "ir_vss.png"):
        (out / name).unlink(missing_ok=True)
    try:
        report = json.loads(need(signoff / "report.json", "sign-off report").read_text())
        limits = tomllib.loads(need(args.limits, "limits file").read_text())
        bar_pct = limits.get("limits", {}).get("ir_drop_pct")
        if bar_pct is None:
            raise ReportError(f"{args.limits}: no [limits] ir_drop_pct")
        total_text, power_status, span = workload(report)
        table, instance_count = read_power(signoff, report)
        factor, density, density_verdict = read_density(args.current_density)
        if not math.isclose(factor, PEAK_FACTOR):
            raise ReportError(f"{args.current_density}: currents at {factor:g} times, expected {PEAK_FACTOR:g}")
        die, macros, pads = read_macros(signoff / "layout" / "final.def", read_sizes(args.lef))
        ir_check = report["checks"].get("ir")
        if not ir_check:
            raise ReportError("report.json has no ir check")

        out.mkdir(parents=True, exist_ok=True)
        rails = {}
        for rail in RAILS:
            log = read_ir_log(signoff / "ir" / f"{rail}.log")
            names, places, drops = read_voltages(signoff / "ir" / f"{rail}.voltage.csv", rail, log["supply_v"])
            worst = worst_node(rail, names, places, drops, macros)
            if not math.isclose(worst["drop_mv"], log["worst_drop_v"] * 1e3, rel_tol=0.01, abs_tol=0.01):
                raise ReportError(f"{rail}: worst node {worst['drop_mv']:.3f} mV, log {log['worst_drop_v'] * 1e3:.3f} mV")
            rails[rail] = (log, places, drops, worst)
        # Both maps share one scale, from the lowest drop of either rail to the highest.
        bottom_mv = math.floor(min(float(drops.min()) for _, _, drops, _ in rails.values()))
        top_mv = math.ceil(max(float(drops.max()) for _, _, drops, _ in rails.values()))
        for rail, (_, places, drops, _) in rails.items():
            draw_map(out / f"ir_{rail.lower()}.png", rail, places, drops, die, macros, pads,
                     (bottom_mv, top_mv))
    except (ReportError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        print("power_report FAIL")
        return 1

    lines = [f"Sign-off run: {signoff.resolve()}",
             f"Workload: {total_text}; {span}" if span else f"Workload: {total_text}",
             f"Power check: {power_status}, {instance_count} instances in power/instances.tsv",
             "",
             "POWER AT THE WORKLOAD, mW (typical corner)",
             f"{'kind':22}" + "".join(f"{group:>11}" for group in GROUPS) + f"{'total':>11}"]
    for kind in KINDS:
        lines.append(f"{kind:22}" + "".join(f"{table[kind][group]:11.3f}" for group in GROUPS)
                     + f"{sum(table[kind].values()):11.3f}")
    lines.append(f"{'total':22}" + "".join(f"{sum(table[kind][group] for kind in KINDS):11.3f}" for group in GROUPS)
                 + f"{sum(sum(row.values()) for row in table.values()):11.3f}")
    lines += ["Clock network: cells that drive a clock net (clock buffers, gates, the clock pads' own share is",
              "under pads). Flops' clock pins count under sequential logic.",
              "",
              f"STATIC IR DROP (supply {SUPPLY_VOLTS:g} V; the {PEAK_FACTOR:g}x figures are scaled, "
              "since drop is linear in current)",
              f"{'rail':5}{'solved mW':>10}{'mV':>8}{'%':>8}{'bar %':>7}{'mV x1.25':>10}{'% x1.25':>9}{'spec %':>8}"]
    for rail, (log, _, _, worst) in rails.items():
        percent = worst["drop_mv"] / (SUPPLY_VOLTS * 1e3) * 100
        lines.append(f"{rail:5}{log['power_w'] * 1e3:10.2f}{worst['drop_mv']:8.3f}{percent:8.3f}{bar_pct:7.2f}"
                     f"{worst['drop_mv'] * PEAK_FACTOR:10.3f}{percent * PEAK_FACTOR:9.3f}{SPEC_DROP_PCT:8.2f}")
    for rail, (_, _, _, worst) in rails.items():
        lines.append(f"{rail} worst node: {worst['instance']} at ({worst['x']:.1f}, {worst['y']:.1f}) um, "
                     f"{worst['unit']}, nearest SRAM {worst['macro']} {worst['macro_gap_um']:.0f} um away")
    for rail in RAILS:
        places = ", ".join(f"{name} ({(box[0] + box[2]) / 2:.0f}, {(box[1] + box[3]) / 2:.0f})"
                           for pad_rail, name, box in sorted(pads, key=lambda pad: pad[1]) if pad_rail == rail)
        lines.append(f"{rail} pads, centre in um: {places}")
    lines += [f"Bar: sign-off's ir_drop_pct {bar_pct:g}% at 1.0x (locked limits). Spec: {SPEC_DROP_PCT:g}% at "
              f"{PEAK_FACTOR:g}x peak-workload power (specification). Solved mW leaves out the pads' own power.",
              f"Sign-off ir check: {ir_check['status']}; " + "; ".join(item["text"] for item in ir_check["items"]),
              "",
              f"CURRENT DENSITY at {factor:g}x, worst wire or via per layer, "
              f"against {DENSITY_SHARE:.0%} of the LEF DC limit",
              f"{'layer':10}{'of limit':>9}{'margin':>8}{'mA':>10}{'limit mA':>10}  net  where"]
    for row in density:
        lines.append(f"{row['layer']:10}{row['share']:8.1f}%{DENSITY_SHARE * 100 - row['share']:7.1f}%"
                     f"{row['ma']:10.4f}{row['limit_ma']:10.4f}  {row['net']:4} {row['where']}")
    lines += [f"Check: {density_verdict}",
              "",
              f"Maps: ir_vdd.png, ir_vss.png, worst node per {(die[2] - die[0]) / TILES:.1f} um tile at 1.0x, "
              f"colour steps of {STEP_MV:g} mV from {bottom_mv} to {top_mv} mV"]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power_report written: {out}/summary.txt, ir_vdd.png, ir_vss.png")
    return 0


if __name__ == "__main__":
    sys.exit(main())
