#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
FLOP = re.compile(r"sg13g2_(df\w*)")


class CheckError(Exception):
    pass


def read_macros(paths):
    """Size and class of every MACRO in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if size and kind:
                macros[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    if not macros:
        raise CheckError("no MACRO read from the LEF files")
    return macros


def core_area(path):
    """Rows of the floorplan, whose bounding box is the core."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    scale = 1.0 / int(units.group(1))
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{path} has no ROW")
    return rows, scale


def main():
    parser = argparse.ArgumentParser(description="starting utilization: synthesized cells with scan flops and macros over the core")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--def", dest="floorplan", required=True, help="the floorplan, for its core")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, pad and macro LEF files")
    parser.add_argument("--target", type=float, required=True, help="starting utilization, percent")
    args = parser.parse_args()

    faults = []
    try:
        for path in [args.netlist, args.floorplan, *args.lef]:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        macros = read_macros(args.lef)
        rows, scale = core_area(args.floorplan)
        x0 = min(int(x) for _, x, _, _, _, _, _ in rows) * scale
        y0 = min(int(y) for _, _, y, _, _, _, _ in rows) * scale
        x1 = max((int(x) + int(columns) * int(step_x)) for _, x, _, columns, _, step_x, _ in rows) * scale
        top_row = max(rows, key=lambda row: int(row[2]))
        site_height = None
        text = " ".join(Path(path).read_text(errors="replace") for path in args.lef)
        match = re.search(r"^\s*SITE\s+%s\b.*?\bSIZE\s+\S+\s+BY\s+(\S+)\s*;" % re.escape(top_row[0]), text, re.S | re.M)
        if match:
            site_height = float(match.group(1))
        if site_height is None:
            raise CheckError(f"no height for site {top_row[0]}")
        y1 = int(top_row[2]) * scale + site_height
        core = (x1 - x0) * (y1 - y0)

        cells = 0
        twins = 0
        cell_area = 0.0
        macro_area = 0.0
        netlist = re.sub(r"//[^\n]*", "", Path(args.netlist).read_text(errors="replace"))
        for master, name in INSTANCE.findall(netlist):
            if master in KEYWORDS:
                continue
            if master not in macros:
                raise CheckError(f"no LEF for {master} ({name})")
            if flop := FLOP.fullmatch(master):
                twin = f"sg13g2_s{flop.group(1)}"
                if twin not in macros:
                    raise CheckError(f"no scan twin for {master}")
                master = twin
                twins += 1
            # pads, corners and bond pads lie outside the core
            area, kind = macros[master]
            if kind == "BLOCK":
                macro_area += area
            elif kind == "CORE":
                cell_area += area
                cells += 1
        if cells == 0:
            raise CheckError(f"no standard cells in {args.netlist}")
        utilization = 100.0 * (cell_area + macro_area) / core
        print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {core:.0f} um2")
        print(f"cells {cells}, {twins} flops as scan twins, {cell_area:.0f} um2; macros {macro_area:.0f} um2")
        print(f"starting utilization {utilization:.2f}%, target {args.target:g}%")
        if round(utilization, 1) > args.target:
            faults.append(f"starting utilization {utilization:.2f}% over {args.target:g}%")
    except (CheckError, OSError, ValueError) as error:
        faults.append(str(error))

    for fault in faults:
        print(f"error: {fault}")
    if faults:
        print("start_utilization FAIL")
        return 1
    print("start_utilization PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
