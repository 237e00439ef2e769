#!/usr/bin/env python3
import argparse
import csv
import io
import re
import sys
from pathlib import Path

# The previous part's south-edge order, west to east, as the interface note ("Alfonsino-DDIC interface",
# section "Pins") gives it.
SOUTH_ORDER = ["te", "byte_valid"] + [f"byte_data[{bit}]" for bit in range(8)] + ["byte_clk"] \
    + [f"byte_data[{bit}]" for bit in range(8, 16)] + ["pix_hsync", "pix_vsync", "pix_de"] \
    + [f"pix_data[{bit}]" for bit in range(6)] + ["pix_clk"] + [f"pix_data[{bit}]" for bit in range(6, 12)]

BOND_PREFIX = "IO_BOND_"
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": ("power", "VDD/VSS"),
    "sg13g2_IOPadVss": ("ground", "VDD/VSS"),
    "sg13g2_IOPadIOVdd": ("power", "IOVDD/IOVSS"),
    "sg13g2_IOPadIOVss": ("ground", "IOVDD/IOVSS"),
}
EDGE_ORDER = ["south", "west", "north", "east"]
FIELDS = ["pad", "edge", "slot", "cell", "direction", "drive", "load", "domain", "x_um", "y_um"]


class PinoutError(Exception):
    pass


# DEF
def read_def(path):
    """Die, bond pads, I/O cells and the nets on the bond pads, from a placed DEF."""
    die = None
    units = 1000
    places = {}
    directions = {}
    bond_nets = {}
    section = None
    net = None
    statement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\b", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and ("IOPad" in line or BOND_PREFIX in line):
                match = statement.match(line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    places[name] = (cell, int(x), int(y), orient)
            elif section == "PINS":
                match = re.match(r"^\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    found = re.search(r"\+\s+DIRECTION\s+(\w+)", line)
                    directions[match.group(1)] = found.group(1).lower() if found else None
            elif section in ("NETS", "SPECIALNETS"):
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                for bond in re.findall(r"\(\s*(" + BOND_PREFIX + r"\S+)\s+pad\s*\)", line):
                    bond_nets[bond] = net
    if die is None:
        raise PinoutError(f"{path} has no DIEAREA")
    return die, units, places, directions, bond_nets


# LIBRARY FIGURES
def bond_pad_size(lef_path):
    text = Path(lef_path).read_text(errors="replace")
    match = re.search(r"MACRO\s+bondpad_70x70.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise PinoutError(f"{lef_path} has no bondpad_70x70 size")
    return float(match.group(1)), float(match.group(2))


def input_capacitance(liberty_path, cell):
    text = Path(liberty_path).read_text(errors="replace")
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    body = re.search(r"cell\s*\(\s*\"?" + cell + r"\"?\s*\)(.*?)\bcell\s*\(", text, re.S)
    if not unit or not body:
        raise PinoutError(f"{liberty_path} has no capacitance unit or no cell {cell}")
    pin = re.search(r"pin\s*\(\s*\"?pad\"?\s*\)\s*\{[^{}]*?\bcapacitance\s*:\s*([\d.]+)", body.group(1), re.S)
    if not pin:
        raise PinoutError(f"{cell} has no pad capacitance in {liberty_path}")
    scale = {"pf": 1.0, "ff": 1e-3}[unit.group(2).lower()]
    return float(pin.group(1)) * float(unit.group(1)) * scale


def board_figures(sdc_path):
    text = Path(sdc_path).read_text(errors="replace")
    transition = re.search(r"^set_input_transition\s+([\d.]+)\s+\[all_inputs\]", text, re.M)
    load = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    if not transition or not load:
        raise PinoutError(f"{sdc_path} gives no board input transition or output load")
    return float(transition.group(1)), float(load.group(1))


# PADS
def build_pinout(def_path, lef_path, liberty_path, sdc_path):
    die, units, places, directions, bond_nets = read_def(def_path)
    width, height = bond_pad_size(lef_path)
    transition, load = board_figures(sdc_path)
    input_load = input_capacitance(liberty_path, "sg13g2_IOPadIn")

    rows = []
    for bond, (bond_cell, x, y, _) in places.items():
        if bond_cell != "bondpad_70x70":
            continue
        if not bond.startswith(BOND_PREFIX):
            raise PinoutError(f"bond pad {bond} is not named after its I/O cell")
        pad_cell = places.get(bond[len(BOND_PREFIX):])
        if pad_cell is None:
            raise PinoutError(f"bond pad {bond} has no I/O cell {bond[len(BOND_PREFIX):]}")
        net = bond_nets.get(bond)
        if net is None:
            raise PinoutError(f"bond pad {bond} is on no net")
        cell = pad_cell[0]
        centre_x = x / units + width / 2
        centre_y = y / units + height / 2
        distances = {"south": centre_y, "north": die[1] / units - centre_y,
                     "west": centre_x, "east": die[0] / units - centre_x}
        edge = min(distances, key=distances.get)
        if cell in SUPPLY_CELLS:
            direction, domain = SUPPLY_CELLS[cell]
            drive = load_text = "-"
        else:
            direction = directions.get(net)
            domain = "IOVDD/IOVSS"
            if direction == "input":
                drive, load_text = f"{transition:g} ns edge", f"{input_load:.2f} pF"
            elif direction == "output":
                strength = re.search(r"(\d+)mA$", cell)
                if not strength:
                    raise PinoutError(f"output pad {net} uses {cell}, whose drive is not in its name")
                drive, load_text = f"{strength.group(1)} mA", f"{load:g} pF"
            else:
                raise PinoutError(f"pad {net} has direction {direction}")
        rows.append({"pad": net, "edge": edge, "cell": cell, "direction": direction, "drive": drive,
                     "load": load_text, "domain": domain, "x_um": f"{centre_x:.3f}", "y_um": f"{centre_y:.3f}"})

    signals = [name for name, direction in directions.items() if direction in ("input", "output")
               and name not in {row["pad"] for row in rows if row["direction"] in ("power", "ground")}]
    bonded = [row["pad"] for row in rows if row["direction"] in ("input", "output")]
    missing = sorted(set(signals) - set(bonded))
    doubled = sorted({name for name in bonded if bonded.count(name) > 1})
    if missing or doubled:
        raise PinoutError(f"ports without a bond pad: {missing}; ports with several: {doubled}")

    # West to east on the south and north edges, south to north on the west and east edges.
    for row in rows:
        row["along"] = float(row["x_um"]) if row["edge"] in ("south", "north") else float(row["y_um"])
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["along"]))
    for edge in EDGE_ORDER:
        on_edge = [row for row in rows if row["edge"] == edge]
        for slot, row in enumerate(on_edge, start=1):
            row["slot"] = slot
    return rows, (width, height)


def check_south(rows):
    south = [row["pad"] for row in rows if row["edge"] == "south"]
    if south == SOUTH_ORDER:
        return
    for slot, (found, wanted) in enumerate(zip(south, SOUTH_ORDER), start=1):
        if found != wanted:
            raise PinoutError(f"south edge slot {slot} holds {found}, the specified order puts {wanted} there")
    raise PinoutError(f"the south edge holds {len(south)} pads, the specified order {len(SOUTH_ORDER)}")


# OUTPUTS
def write_csv(rows):
    buffer = io.StringIO()
    writer = csv.DictWriter(buffer, fieldnames=FIELDS, extrasaction="ignore", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    return buffer.getvalue()


def write_rst(rows, pad_size):
    lines = [
        ".. Generated by flow/pinout.py from the final layout's DEF (make pinout-doc). Do not edit by hand.",
        "",
        "Alfonsino-DDIC pinout",
        "=====================",
        "",
        f"Each row is one bond pad, a {pad_size[0]:g} x {pad_size[1]:g} um square of TopMetal2 on the die's pad ring.",
        "Slots count west to east on the south and north edges, and south to north on the west and east",
        "edges. X and Y give the bond pad's centre in um from the die's lower left corner.",
        "",
        "Every I/O cell takes IOVDD and IOVSS on its pad side and VDD and VSS on its core side. The drive",
        "and load of a signal pad are those that the port timing assumes: an input's edge at the pin and",
        "its pad's own capacitance at the typical corner, and an output's pad current and board load.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    titles = ["Pad", "Edge", "Slot", "I/O cell", "Direction", "Drive", "Load", "Domain", "X (um)", "Y (um)"]
    lines.append(f"   * - {titles[0]}")
    lines.extend(f"     - {title}" for title in titles[1:])
    for row in rows:
        name = row["pad"]
        lines.append(f"   * - ``{name}``" if row["direction"] in ("input", "output") else f"   * - {name}")
        lines.extend(f"     - {row[field]}" for field in FIELDS[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pinout table of the bond pads in a placed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the bond pad's LEF")
    parser.add_argument("--liberty", required=True, help="the I/O cells' Liberty, for the input pad's load")
    parser.add_argument("--sdc", required=True, help="constraints with the board's input transition and load")
    parser.add_argument("--csv", help="CSV view to write")
    parser.add_argument("--rst", required=True, help="pinout document")
    parser.add_argument("--check", action="store_true", help="fail if the document differs from what is written")
    args = parser.parse_args()

    try:
        rows, pad_size = build_pinout(args.def_path, args.lef, args.liberty, args.sdc)
        check_south(rows)
    except (PinoutError, OSError) as error:
        print(f"pinout: error: {error}")
        return 1

    table = write_rst(rows, pad_size)
    if args.csv:
        Path(args.csv).write_text(write_csv(rows))
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGE_ORDER)
    if args.check:
        document = Path(args.rst)
        if not document.is_file() or document.read_text() != table:
            print(f"pinout: error: {args.rst} differs from the pinout of {args.def_path}; run make pinout-doc")
            return 1
        print(f"pinout: {args.rst} matches the layout ({len(rows)} pads: {counts})")
        return 0
    Path(args.rst).write_text(table)
    print(f"pinout: {len(rows)} pads ({counts}), south edge in the specified order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
