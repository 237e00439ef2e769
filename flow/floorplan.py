#!/usr/bin/env python3

import argparse
import json
import math
import re
from pathlib import Path

# PAD RING
SEAL_RING = 70.0
BOND_PAD = 70.0
PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
RING_SPACE = 40.0         # between the pads and the core, for the core ring
SOUTH_END_GAP = 20.0      # least gap between a corner and the outermost south pad
SIDE_PITCH = 100.0        # west, east and north pads
SIDE_START = 60.0         # first west or east pad, from the corner

# Each list runs west to east (south, north) or south to north (west, east). Supply pads are named by
# their kind.
SOUTH_PADS = (
    ["te", "byte_valid"]
    + [f"byte_data[{i}]" for i in range(8)]
    + ["byte_clk"]
    + [f"byte_data[{i}]" for i in range(8, 16)]
    + ["pix_hsync", "pix_vsync", "pix_de"]
    + [f"pix_data[{i}]" for i in range(6)]
    + ["pix_clk"]
    + [f"pix_data[{i}]" for i in range(6, 12)]
)
WEST_PADS = [
    "core_clk", "@IOVdd", "@IOVss", "@Vdd", "@Vss", "@Vdd", "@Vss",
    "rst_n", "jtag_tck", "jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_trst_n",
]
EAST_PADS = (
    ["@IOVdd", "@IOVss", "@Vdd", "@Vss", "@Vdd", "@Vss", "test_mode", "scan_en"]
    + [f"scan_in[{i}]" for i in range(4)]
    + [f"scan_out[{i}]" for i in range(4)]
)
NORTH_PADS = (
    [f"scan_in[{i}]" for i in range(4, 8)]
    + ["@Vdd", "@Vss"]
    + [f"scan_out[{i}]" for i in range(4, 8)]
)
EDGES = {"south": SOUTH_PADS, "west": WEST_PADS, "east": EAST_PADS, "north": NORTH_PADS}
ROWS = {"south": "IO_SOUTH", "west": "IO_WEST", "east": "IO_EAST", "north": "IO_NORTH"}

# MACROS
GRAM = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
RATEBUF = "RM_IHPSG13_2P_256x32_c2_bm_bist"
HALO = 10.0               # keep-out around every macro
STRIP = 100.0             # bank strip under each bank row
STRIP_FREE = 30.0         # rows of each strip next to the bank pins, left out of its fences for buffers
CORRIDOR = 250.0          # vertical corridors between the bank columns
RATEBUF_X = 40.0          # rate buffer 0 from the west core edge
RATEBUF_Y = 150.0         # rate buffers above the link's rows
RATEBUF_CHANNEL = 140.0   # between the two rate buffers, for rate buffer 0's logic

# SITES
SITE_W = 0.48
SITE_H = 3.78

# A flop grows to its scan twin after the floorplan, so the outline counts that size.
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# REGIONS
# Fences by instance-name prefix under u_core. Synthesis keeps each unit a module, so its gates carry
# its path too. The first region whose prefix matches takes a cell. The decoders have no fence: they
# take the middle of the south band that the fences leave free.
LANE_REGISTERS = ["din_q", "capture_q"]            # bits 64c to 64c + 63 serve bank c
SHARED_REGISTERS = ["men_q", "wen_q", "ren_q", "addr_q"]


def strip_members(g, c):
    members = [f"u_gram_g[{g}].u_collar_c[{c}]"]
    members += [f"u_gram_g[{g}].u_arb.{name}[{bit}]" for name in LANE_REGISTERS for bit in range(64 * c, 64 * c + 64)]
    if c == 1:
        members += [f"u_gram_g[{g}].u_arb.{name}" for name in SHARED_REGISTERS]
    return members


REGION_MEMBERS = {
    **{f"strip_{g}_{c}": strip_members(g, c) for g in range(3) for c in range(3)},
    "mouths": ["u_merge", "u_gram_g[0].u_arb", "u_gram_g[1].u_arb", "u_gram_g[2].u_arb"],
    "te": ["u_scanout.te_q"],
    "link": ["u_link", "u_cmdfifo", "u_byte_rst"],
    "scanout": ["u_scanout"],
    "test": ["u_tap", "u_mbist"],
}
REGION_DENSITY = 0.5      # cell area over region area, by which fences are sized
LEAST_DEPTH = 100.0       # least height of a fence
MOUTH_WIDTH = 600.0       # region under each corridor mouth
GAP = 20.0                # free sites between neighbouring fences
TE_BOX = (60.0, 40.0)     # region of te's output register
SCANOUT_SHARE = 0.72      # west edge of the scan-out region, as a share of the core width


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_netlist(path):
    """Instances of the top module as (master, name, {pin: net})."""
    text = Path(path).read_text()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances.append((master, name.strip().lstrip("\\"), {k: v.strip() for k, v in pins.items()}))
    return instances


def pad_instances(instances):
    """Pad instance for each port, and the supply pads of each kind."""
    by_port = {}
    supplies = {}
    for master, name, pins in instances:
        if not master.startswith("sg13g2_IOPad"):
            continue
        kind = master[len("sg13g2_IOPad"):]
        if kind in ("Vdd", "Vss", "IOVdd", "IOVss"):
            supplies.setdefault(kind, []).append(name)
        else:
            by_port[pins["pad"].replace(" ", "")] = name
    for names in supplies.values():
        names.sort()
    return by_port, supplies


def resolve_pads(by_port, supplies):
    """Instances for each edge. A supply pad whose name ends in the edge's letter (u_pad_vdd_w0 for
    the west) goes there first."""
    free = {kind: list(names) for kind, names in supplies.items()}
    placed = {}
    for edge, pads in EDGES.items():
        names = []
        for pad in pads:
            if pad.startswith("@"):
                kind = free[pad[1:]]
                own = [name for name in kind if re.search(r"_%s\d+$" % edge[0], name)]
                name = (own or kind)[0]
                kind.remove(name)
                names.append(name)
            else:
                names.append(by_port[pad])
        placed[edge] = names
    left = [name for names in free.values() for name in names]
    missing = [port for port in by_port if not any(by_port[port] in names for names in placed.values())]
    if left or missing:
        raise SystemExit(f"pads without a place: {left + missing}")
    return placed


# The core side was derived at RTL freeze from 53% starting utilization and stays fixed, so that
# later repairs are placed on the same outline.
FROZEN_CORE_SIDE = 3696.4


def outline(south_count):
    core_side = FROZEN_CORE_SIDE
    # the south edge must hold its pads between the corners
    row_for_pads = south_count * PAD_WIDTH + (south_count - 1) * 1.0 + 2 * SOUTH_END_GAP
    core_for_pads = row_for_pads - 2 * RING_SPACE
    core_side = max(core_side, core_for_pads)
    core_w = snap_up(core_side, SITE_W)
    core_h = snap_up(core_side, SITE_H)
    margin = SEAL_RING + BOND_PAD + PAD_DEPTH + RING_SPACE
    die = math.ceil(max(core_w, core_h) + 2 * margin)
    core_x = snap_up((die - core_w) / 2, SITE_W)
    core_y = snap_up((die - core_h) / 2, SITE_H)
    return die, (core_x, core_y, core_w, core_h)


def pad_locations(die):
    """Centres of the pads along each row, in die coordinates."""
    row_start = SEAL_RING + BOND_PAD + PAD_DEPTH
    row_len = die - 2 * row_start
    locations = {}
    count = len(SOUTH_PADS)
    pitch = math.floor((row_len - PAD_WIDTH - 2 * SOUTH_END_GAP) / (count - 1))
    span = (count - 1) * pitch + PAD_WIDTH
    first = row_start + math.floor((row_len - span) / 2) + PAD_WIDTH / 2
    locations["south"] = [first + i * pitch for i in range(count)]
    for edge in ("west", "east"):
        first = row_start + SIDE_START + PAD_WIDTH / 2
        locations[edge] = [first + i * SIDE_PITCH for i in range(len(EDGES[edge]))]
    count = len(NORTH_PADS)
    span = (count - 1) * SIDE_PITCH + PAD_WIDTH
    first = row_start + math.floor((row_len - span) / 2) + PAD_WIDTH / 2
    locations["north"] = [first + i * SIDE_PITCH for i in range(count)]
    return locations, pitch


def macro_places(core, sizes):
    core_x, core_y, core_w, core_h = core
    bank_w, bank_h = sizes[GRAM]
    gap = STRIP + HALO
    field_w = 3 * bank_w + 2 * CORRIDOR
    side = (core_w - field_w) / 2
    south_band = core_h - 3 * bank_h - 2 * gap
    places = []
    for g in range(3):
        for c in range(3):
            x = snap(core_x + side + c * (bank_w + CORRIDOR), SITE_W)
            y = core_y + core_h - bank_h - (2 - g) * (bank_h + gap)
            y = snap(y, 0.01)
            places.append((GRAM, rf"u_core.u_gram_g[{g}].u_bank_c[{c}].u_sram", x, y, "R0"))
    # Turned a quarter so that their pins face east, towards the decoders.
    rb_w, rb_h = sizes[RATEBUF]
    for k in range(2):
        x = snap(core_x + RATEBUF_X + k * (rb_h + RATEBUF_CHANNEL), SITE_W)
        y = snap(core_y + RATEBUF_Y, SITE_H)
        places.append((RATEBUF, rf"u_core.u_ratebuf[{k}].u_ram.u_sram", x, y, "R90"))
    geometry = {"side": side, "south_band": south_band, "gap": gap, "field_w": field_w,
                "bank_w": bank_w, "bank_h": bank_h, "ratebuf_w": rb_h, "ratebuf_h": rb_w}
    return places, geometry


def region_boxes(core, geometry, areas):
    """Placement regions in die coordinates, each a list of boxes (x1, y1, x2, y2)."""
    core_x, core_y, core_w, core_h = core
    side = geometry["side"]
    bank_w = geometry["bank_w"]
    bank_h = geometry["bank_h"]
    gap = geometry["gap"]
    band = geometry["south_band"]
    field_x1 = core_x + side
    field_x2 = field_x1 + geometry["field_w"]
    band_top = core_y + band - gap
    boxes = {}

    def depth(region, width):
        return snap_up(max(LEAST_DEPTH, areas.get(region, 0.0) / REGION_DENSITY / width), SITE_H)

    # bank strips, one region under each bank, parted in the middle of the corridors. Repair
    # buffers join no fence, so the rows next to the pins stay free for those of the strip's nets.
    for g in range(3):
        top = core_y + band + g * (bank_h + gap) - HALO
        for c in range(3):
            x1 = field_x1 + c * (bank_w + CORRIDOR) - CORRIDOR / 2 + GAP / 2
            x2 = x1 + bank_w + CORRIDOR - GAP
            boxes[f"strip_{g}_{c}"] = [(max(x1, field_x1), top - STRIP, min(x2, field_x2), top - STRIP_FREE)]

    # corridors and their mouths
    corridors = []
    mouths = []
    mouth_depth = depth("mouths", 2 * MOUTH_WIDTH)
    for c in range(2):
        x1 = field_x1 + (c + 1) * bank_w + c * CORRIDOR
        corridors.append((x1 + HALO, band_top + STRIP, x1 + CORRIDOR - HALO, core_y + core_h))
        middle = x1 + CORRIDOR / 2
        mouths.append((middle - MOUTH_WIDTH / 2, band_top - mouth_depth, middle + MOUTH_WIDTH / 2, band_top))
    boxes["mouths"] = mouths

    # south band
    ratebuf_x2 = core_x + RATEBUF_X + 2 * geometry["ratebuf_w"] + RATEBUF_CHANNEL
    scanout_x1 = core_x + SCANOUT_SHARE * core_w
    # te's output register sits in the corner by its pad, the westernmost of the south edge, because
    # the pad takes most of te's 5.9 ns and leaves no time for a wire across the die.
    boxes["te"] = [(core_x, core_y, core_x + TE_BOX[0], core_y + TE_BOX[1])]
    link_x1 = core_x + TE_BOX[0] + GAP
    boxes["link"] = [(link_x1, core_y, scanout_x1, core_y + min(RATEBUF_Y - HALO, depth("link", scanout_x1 - link_x1)))]
    boxes["scanout"] = [(scanout_x1, core_y, core_x + core_w, core_y + depth("scanout", core_x + core_w - scanout_x1))]
    boxes["test"] = [(core_x, band_top - depth("test", ratebuf_x2 - core_x), ratebuf_x2, band_top)]

    sides = [(core_x, band_top, field_x1 - HALO, core_y + core_h),
             (field_x2 + HALO, band_top, core_x + core_w, core_y + core_h)]
    return boxes, corridors, sides


def tcl_pattern(prefixes):
    """One regular expression on database names, which escape the brackets, for all prefixes."""
    alternatives = []
    for prefix in prefixes:
        parts = []
        for char in prefix:
            if char in "[]":
                parts.append(r"\\?\%s" % char)
            elif char == ".":
                parts.append(r"\.")
            else:
                parts.append(char)
        alternatives.append("".join(parts))
    return r"^u_core\.(?:%s)" % "|".join(alternatives)


def write_footprint(path, pads, locations):
    lines = [
        "# PAD SUPPLIES",
        "add_global_connection -net VDD -pin_pattern {^vdd$} -power",
        "add_global_connection -net VSS -pin_pattern {^vss$} -ground",
        "add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power",
        "add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground",
        "",
        "# PAD RING",
        "make_fake_io_site -name IOLibSite -width 1 -height %g" % PAD_DEPTH,
        "make_fake_io_site -name IOLibCSite -width %g -height %g" % (PAD_DEPTH, PAD_DEPTH),
        "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite "
        "-offset %g" % (SEAL_RING + BOND_PAD),
        "",
    ]
    for edge in ("south", "west", "east", "north"):
        lines.append(f"# {edge.upper()} EDGE")
        for name, location in zip(pads[edge], locations[edge]):
            lines.append(f"place_pad -row {ROWS[edge]} -location {location - PAD_WIDTH / 2:g} {{{name}}}")
        lines.append("")
    lines += [
        "place_corners sg13g2_Corner",
        "",
        "# Fillers also part every two supply pads, which break the kit's rules where they abut.",
        "set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 "
        "sg13g2_Filler400 sg13g2_Filler200}",
    ]
    for row in ROWS.values():
        lines.append(f"place_io_fill -row {row} {{*}}$fillers")
    lines += [
        "connect_by_abutment",
        "",
        "# BOND PADS",
        "place_bondpad -bond bondpad_70x70 -offset {5.0 -%g} %s" % (
            BOND_PAD, " ".join(name for edge in ROWS for name in pads[edge])),
        "remove_io_rows",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def write_macros(path, places, boxes, corridors, sides, members):
    lines = ["# MACROS"]
    for master, name, x, y, orient in places:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:g} {y:g}}} -orientation {orient} -exact")
    lines += ["", "# HALOS"]
    lines.append("set block [ord::get_db_block]")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("    if {[[$inst getMaster] getType] ne \"BLOCK\"} {")
    lines.append("        continue")
    lines.append("    }")
    lines.append("    $inst setPlacementStatus FIRM")
    lines.append("    set box [$inst getBBox]")
    lines.append("    set halo [ord::microns_to_dbu %g]" % HALO)
    lines.append("    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \\")
    lines.append("        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]")
    lines.append("}")
    lines += ["", "# CORRIDORS AND SIDE CHANNELS",
              "# Soft blockages keep the global placer out of the routing channels between and beside",
              "# the banks, while repair and clock buffers may still be legalized there."]
    for box in corridors + sides:
        lines.append("create_blockage -soft -region {%s}" % " ".join(f"{v:.2f}" for v in box))
    lines += [
        "",
        "# REGIONS",
        "# A region fences its members in and every other cell out.",
        "proc fence {name boxes pattern} {",
        "    set block [ord::get_db_block]",
        "    set region [odb::dbRegion_create $block $name]",
        "    foreach box $boxes {",
        "        lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2",
        "        odb::dbBox_create $region $x1 $y1 $x2 $y2",
        "    }",
        "    set group [odb::dbGroup_create $region $name]",
        "    foreach inst [$block getInsts] {",
        "        if {[$inst getGroup] ne \"NULL\" || [[$inst getMaster] getType] ne \"CORE\"} {",
        "            continue",
        "        }",
        "        if {[regexp $pattern [$inst getName]]} {",
        "            $group addInst $inst",
        "        }",
        "    }",
        "    puts \"region $name: [llength [$group getInsts]] cells\"",
        "}",
        "",
    ]
    for region, prefixes in members.items():
        box_text = " ".join("{%s}" % " ".join(f"{v:.2f}" for v in box) for box in boxes[region])
        lines.append(f"fence {region} {{{box_text}}} {{{tcl_pattern(prefixes)}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    instances = read_netlist(args.netlist)

    # AREA
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for master, name, pins in instances:
        if master in (GRAM, RATEBUF):
            width, height = sizes[master]
            macro_area += width * height
        elif master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad"):
            if master in SCAN_TWIN:
                flops += 1
            width, height = sizes[SCAN_TWIN.get(master, master)]
            cell_area += width * height

    die, core = outline(len(SOUTH_PADS))
    locations, south_pitch = pad_locations(die)
    by_port, supplies = pad_instances(instances)
    pads = resolve_pads(by_port, supplies)
    places, geometry = macro_places(core, sizes)
    areas = {}
    for master, name, pins in instances:
        if master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad"):
            width, height = sizes[SCAN_TWIN.get(master, master)]
            for region, prefixes in REGION_MEMBERS.items():
                if any(name.startswith("u_core." + prefix) for prefix in prefixes):
                    areas[region] = areas.get(region, 0.0) + width * height
                    break
    boxes, corridors, sides = region_boxes(core, geometry, areas)

    members = REGION_MEMBERS

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    core_x, core_y, core_w, core_h = core
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die} {die}\n"
        f"export CORE_AREA = {core_x:g} {core_y:g} {core_x + core_w:.3f} {core_y + core_h:.3f}\n"
    )
    write_footprint(out / "footprint.tcl", pads, locations)
    write_macros(out / "macros.tcl", places, boxes, corridors, sides, members)

    summary = {
        "die_um": die,
        "core_um": [core_x, core_y, round(core_x + core_w, 3), round(core_y + core_h, 3)],
        "cell_area_um2": round(cell_area, 1),
        "flops": flops,
        "macro_area_um2": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / (core_w * core_h), 4),
        "south_pitch_um": south_pitch,
        "south_band_um": round(geometry["south_band"], 2),
        "halo_um": HALO,
        "pads": {edge: [[name, port] for name, port in zip(pads[edge], EDGES[edge])] for edge in EDGES},
        "macros": [{"name": name, "master": master, "x": x, "y": y, "orient": orient}
                   for master, name, x, y, orient in places],
        "regions": {name: [list(box) for box in region] for name, region in boxes.items()},
        "region_cell_area_um2": {name: round(area, 1) for name, area in areas.items()},
        "corridors": [list(box) for box in corridors],
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"die {die} um, core {core_w:.2f} x {core_h:.2f} um, utilization {summary['utilization']:.3f}, "
          f"south band {geometry['south_band']:.1f} um, south pitch {south_pitch} um")


if __name__ == "__main__":
    main()
