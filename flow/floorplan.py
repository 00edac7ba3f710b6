"""Floorplan of sk_flagger from its synthesized database: openroad -python floorplan.py --database DB --output DIR"""

import argparse
import json
import math
import os
import re
import sys

from openroad import Design, Tech

UTILIZATION = 0.53
ASPECT = 1.6
CHANNEL = 40.0
# A gap between macros this wide or wider holds logic; a narrower one is a channel and holds no cells.
LOGIC_GAP = 3 * CHANNEL

# Die margins, in the outline's aspect ratio, leave room to route pins along the edges
MARGIN_Y = 15.0

# The statistics band (B2) holds ingress, S1 and S2, pyramid, evaluator, configuration and
# mask logic; the data band (B1) only the integral, delay buffer and the egress output side.
STATISTICS_SHARE = 0.7

# Units by band and by the channel that their nets take across the middle row, matched on
# the hierarchical names of registers and macros in this order. The integral accumulator is
# the part of sk_accumulate around ACC_INT.
UNITS = [
    (r"u_accumulate\.(u_acc_int\.|integral_|finished_integral)", "accumulate_integral", "south", "west"),
    (r"u_accumulate\.", "accumulate", "north", "west"),
    (r"u_ingress\.", "ingress", "north", "west"),
    (r"u_gate_statistics\.", "ingress", "north", "west"),
    (r"u_pyramid\.", "pyramid", "north", "east"),
    (r"u_evaluator\.", "evaluator", "north", "east"),
    (r"u_mask_unit\.", "mask", "north", "east"),
    (r"u_config\.", "config", "north", "east"),
    (r"u_egress\.(status\[|timestamp_|number\[|u_gate_timestamp)", "egress_status", "north", "east"),
    (r"u_delay\.", "delay", "south", "east"),
    (r"u_egress\.", "egress", "south", "east"),
    (r"u_reset_sync\.", "reset", "south", "west"),
    (r"(clk|rst_n|scan_|test_)", "south_pins", "south", "west"),
]
PORT_UNITS = [(r"west_", "ingress"), (r"east_", "egress"), (r"(clk$|rst_n$|scan_|test_)", "south_pins")]

# Rows at each channel mouth for the buffers that carry nets across; the mouth reaches half a
# channel beyond each side of it
MOUTH_ROWS = 12

# One row of keep-out along every pin edge leaves the macro pins to the router
PIN_KEEPOUT_ROWS = 1

# Back to back, the two halves of the middle row keep this far apart: the kit's NW.b1 wants
# 1.8 um of PWell between the macros' wells, which 1.44 um between DLY2 and MASK broke.
BACK_TO_BACK_GAP = 1.8

MACROS = {
    "u_acc_int": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_acc_s1": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_acc_s2": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_mask": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_pyr_a": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_pyr_b": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_dly0": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_dly1": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_dly2": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_dly3": "RM_IHPSG13_1P_512x64_c2_bm_bist",
}
OPTIONAL = {"u_pyr_a"}

# Rows from north to south, west to east; None is a free slot. North row R0 (pins south),
# middle row back to back (upper MX with pins north, lower R0 with pins south), south row MX.
ROWS = ["north", "middle_upper", "middle_lower", "south"]
ORIENT = {"north": "R0", "middle_upper": "MX", "middle_lower": "R0", "south": "MX"}
COLUMNS = {
    "north": ["u_acc_s2", "u_pyr_a", None],
    "middle_upper": ["u_acc_s1", "u_pyr_b", "u_mask"],
    "middle_lower": ["u_acc_int", "u_dly0", "u_dly2"],
    "south": [None, "u_dly1", "u_dly3"],
}
# Where three columns do not fit: two narrow and one wide macro a row, pin edges still on the bands
MIXED_ROWS = {
    "north": ["u_acc_s2", "u_acc_int", "u_pyr_a"],
    "middle_upper": ["u_acc_s1", "u_pyr_b", "u_mask"],
    "middle_lower": ["u_dly0", "u_dly2"],
    "south": ["u_dly1", "u_dly3"],
}


def fail(message):
    sys.exit("floorplan: " + message)


def find_macros(block, units):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        path = re.split(r"[./]", inst.getName().replace("\\", ""))
        if len(path) < 2 or path[-1] != "u_macro" or path[-2] not in MACROS:
            fail("macro %s (%s) is not one of the plan's" % (inst.getName(), master.getName()))
        role = path[-2]
        if master.getName() != MACROS[role]:
            fail("%s is a %s, not a %s" % (inst.getName(), master.getName(), MACROS[role]))
        if role in found:
            fail("two macros under %s" % role)
        found[role] = {
            "instance": inst.getName(),
            "master": master.getName(),
            "width": master.getWidth() / units,
            "height": master.getHeight() / units,
            "pin_edge": pin_edge(master, units),
        }
    for role in MACROS:
        if role not in found and role not in OPTIONAL:
            fail("no macro under %s" % role)
    return found


def pin_edge(master, units):
    """The edge of the unrotated macro that holds every signal pin."""
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.yMin() == 0:
                    edges.add("south")
                elif box.yMax() == master.getHeight():
                    edges.add("north")
                else:
                    edges.add("side")
    if edges != {"south"}:
        fail("%s has signal pins on %s; the plan needs them all on its south edge"
             % (master.getName(), sorted(edges)))
    return "south"


def cell_area(block, units):
    """Standard-cell area as it will be placed: flops at their scan twin's area, no synthesis buffers."""
    masters = {m.getName(): m for lib in block.getDataBase().getLibs() for m in lib.getMasters()}
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.isFiller() or name.startswith("sg13g2_buf_"):
            continue
        twin = masters.get(name.replace("sg13g2_df", "sg13g2_sdf", 1)) if name.startswith("sg13g2_df") else None
        sized = twin if twin is not None else master
        total += sized.getWidth() * sized.getHeight() / units / units
    return total


def inset(span):
    """A pin range kept clear of the macro corners at its ends."""
    return [span[0] + CHANNEL / 4, span[1] - CHANNEL / 4]


def bit_order(port):
    """Ports by bus name, then by bit, so that a bus keeps its bits in order on the edge."""
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def column_widths(macros):
    widths = []
    for index in range(3):
        members = [COLUMNS[row][index] for row in ROWS if COLUMNS[row][index] in macros]
        widths.append(max((macros[m]["width"] for m in members), default=0.0))
    return widths


def place_columns(macros, core, site):
    widths = column_widths(macros)
    core_x0, core_y0, core_x1, core_y1 = core
    channel = (core_x1 - core_x0 - sum(widths)) / 2
    if channel < CHANNEL:
        return None
    middle = core_x0 + snap_down(widths[0] + channel, site)
    if middle - core_x0 - widths[0] < CHANNEL:
        middle += site
    east = core_x0 + snap_down(core_x1 - widths[2] - core_x0, site)
    columns = [(core_x0, core_x0 + widths[0]), (middle, middle + widths[1]), (east, east + widths[2])]
    placed = {}
    for row in ROWS:
        for index, role in enumerate(COLUMNS[row]):
            if role not in macros:
                continue
            x = columns[index][0]
            if index == 2:
                # flush east, whatever its width
                x = core_x0 + snap_down(core_x1 - macros[role]["width"] - core_x0, site)
            placed[role] = {"x": x, "row": row, "column": index}
    gaps = [(columns[0][1], columns[1][0]), (columns[1][1], columns[2][0])]
    return placed, gaps


def place_mixed(macros, core, site):
    core_x0, core_y0, core_x1, core_y1 = core
    placed = {}
    gaps = []
    for row in ROWS:
        members = [role for role in MIXED_ROWS[row] if role in macros]
        if not members:
            continue
        free = core_x1 - core_x0 - sum(macros[m]["width"] for m in members)
        if len(members) > 1 and free / (len(members) - 1) < CHANNEL:
            return None
        spacing = free / (len(members) - 1) if len(members) > 1 else 0.0
        x = core_x0
        for index, role in enumerate(members):
            left = core_x0 + snap_down(x - core_x0, site)
            if index == len(members) - 1 and len(members) > 1:
                left = core_x0 + snap_down(core_x1 - macros[role]["width"] - core_x0, site)
            placed[role] = {"x": left, "row": row, "column": index}
            x += macros[role]["width"] + spacing
    return placed, gaps


def channels_hold(placed, macros):
    """Every gap between neighbours in a row, after snapping to the site grid, is a full channel."""
    for row in ROWS:
        spans = sorted((p["x"], p["x"] + macros[r]["width"]) for r, p in placed.items() if p["row"] == row)
        for (left, right), (next_left, next_right) in zip(spans, spans[1:]):
            if next_left - right < CHANNEL - 1e-6:
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell-area", type=float,
                        help="standard-cell area in um2 in place of the database's")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    rows_site = None
    for lib in block.getDataBase().getLibs():
        for candidate in lib.getSites():
            if candidate.getName() == "CoreSite":
                rows_site = candidate
    if rows_site is None:
        fail("no CoreSite in the database")
    site_width = rows_site.getWidth() / units
    row_height = rows_site.getHeight() / units

    macros = find_macros(block, units)
    cells = args.cell_area if args.cell_area is not None else cell_area(block, units)
    macro_area = sum(m["width"] * m["height"] for m in macros.values())

    # Outline
    core_area = (cells + macro_area) / UTILIZATION
    core_height = snap(math.sqrt(core_area / ASPECT), row_height)
    core_width = snap(ASPECT * core_height, site_width)
    # Rows and sites count from the die origin, so the margins sit on their grids too
    margin_y = snap(MARGIN_Y, row_height)
    margin_x = snap(ASPECT * margin_y, site_width)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)

    # Macro columns, or rows of mixed widths
    layout = "columns"
    result = place_columns(macros, core, site_width)
    if result is None or not channels_hold(result[0], macros):
        layout = "mixed rows"
        result = place_mixed(macros, core, site_width)
    if result is None or not channels_hold(result[0], macros):
        fail("the macros do not fit a core of %.1f x %.1f um (cell area %.0f um2): three columns need "
             "%.1f um and rows of mixed widths %.1f um, with %.0f um channels"
             % (core_width, core_height, cells, sum(column_widths(macros)) + 2 * CHANNEL,
                max(sum(macros[m]["width"] for m in MIXED_ROWS[row] if m in macros)
                    + CHANNEL * (len([m for m in MIXED_ROWS[row] if m in macros]) - 1) for row in ROWS),
                CHANNEL))
    placed, gaps = result

    # Rows from north to south, with the middle row split by the band heights
    row_height_of = {row: max((macros[r]["height"] for r, p in placed.items() if p["row"] == row), default=0.0)
                     for row in ROWS}
    free_height = core_height - sum(row_height_of.values())
    if free_height < 2 * CHANNEL:
        fail("the macro rows leave %.1f um for the two logic bands" % free_height)
    statistics_band = STATISTICS_SHARE * free_height
    back_to_back = core[1] + snap(core[3] - core[1] - row_height_of["north"] - statistics_band
                                  - row_height_of["middle_upper"], row_height)
    for role, position in placed.items():
        height = macros[role]["height"]
        row = position["row"]
        if row == "north":
            y = core[1] + snap_down(core[3] - height - core[1], row_height)
        elif row == "middle_upper":
            y = back_to_back
        elif row == "middle_lower":
            y = core[1] + snap_down(back_to_back - BACK_TO_BACK_GAP - height - core[1], row_height)
        else:
            y = core[1]
        position["y"] = y
        position["orient"] = ORIENT[row]
        position["box"] = [position["x"], y, position["x"] + macros[role]["width"], y + height]
        # R0 keeps the pins south, MX turns them north
        position["pins"] = "south" if ORIENT[row] == "R0" else "north"

    # Band heights where they are narrowest
    def band(lower_row, upper_row):
        tops = [p["box"][3] for p in placed.values() if p["row"] == lower_row]
        bottoms = [p["box"][1] for p in placed.values() if p["row"] == upper_row]
        return [max(tops, default=core[1]), min(bottoms, default=core[3])]

    bands = {"statistics": band("middle_upper", "north"), "data": band("south", "middle_lower")}

    # Keep-outs: channels between neighbours in a row, and one row along each pin edge
    keepouts = []
    for row in ROWS:
        members = sorted((p["box"] for p in placed.values() if p["row"] == row), key=lambda b: b[0])
        for west, east in zip(members, members[1:]):
            left, right = west[2], east[0]
            if layout == "columns":
                for gap_left, gap_right in gaps:
                    if left <= gap_left + 1e-6 and gap_right <= right + 1e-6:
                        left, right = gap_left, gap_right
            if right - left < CHANNEL - 1e-6:
                fail("a channel of %.1f um in the %s row" % (right - left, row))
            if right - left >= LOGIC_GAP:
                continue
            keepouts.append({"kind": "channel", "box": [left, min(west[1], east[1]), right, max(west[3], east[3])]})
    # The gap inside the middle row may hold a row of sites, which no cell may take
    for position in placed.values():
        if position["row"] == "middle_lower" and position["box"][3] < back_to_back:
            keepouts.append({"kind": "back to back", "box": [position["box"][0], position["box"][3],
                                                          position["box"][2], back_to_back]})
    for role, position in placed.items():
        x0, y0, x1, y1 = position["box"]
        depth = PIN_KEEPOUT_ROWS * row_height
        box = [x0, y0 - depth, x1, y0] if position["pins"] == "south" else [x0, y1, x1, y1 + depth]
        keepouts.append({"kind": "pin edge", "box": box, "macro": role})

    # Pins: west on the statistics band, east on the data band, the rest south
    ports = [b.getName() for b in block.getBTerms()]
    west = sorted((p for p in ports if p.startswith("west_")), key=bit_order)
    east = sorted((p for p in ports if p.startswith("east_")), key=bit_order)
    south = sorted((p for p in ports if p == "rst_n" or p.startswith("scan_") or p.startswith("test_")),
                   key=bit_order)
    other = set(ports) - set(west) - set(east) - set(south) - {"clk"}
    if other or "clk" not in ports:
        fail("ports without a side: %s" % sorted(other | ({"clk"} - set(ports))))
    south_covers = sorted((p["box"][0], p["box"][2]) for p in placed.values() if p["box"][1] <= core[1] + 1e-6)
    openings = []
    edge = core[0]
    for left, right in south_covers + [(core[2], core[2])]:
        if left - edge > 0:
            openings.append((edge, left))
        edge = max(edge, right)
    south_opening = max(openings, key=lambda o: o[1] - o[0])
    # The clock enters at the east end of the free south slot, beside the channel that takes
    # its trunk north, and clear of the other south pins' range.
    south_range = inset(south_opening)
    clock_x = snap(south_opening[1] - (south_opening[1] - south_range[1]) / 2, site_width)
    pin_regions = {
        "west": {"edge": "left", "range": inset(bands["statistics"]), "pins": west},
        "east": {"edge": "right", "range": inset(bands["data"]), "pins": east},
        "south": {"edge": "bottom", "range": south_range, "pins": south},
        "clock": {"edge": "bottom", "range": [clock_x, clock_x], "pins": ["clk"]},
    }

    # Placement by band: the data band's units stay south of the seam in the middle row, the
    # rest north of it, and nets between them cross in the channels
    seam = min(p["box"][1] for p in placed.values() if p["row"] == "middle_upper")
    middle = [p["box"] for p in placed.values() if p["row"] in ("middle_upper", "middle_lower")]
    channels = {}
    edge = core[0]
    for left, right in sorted((b[0], b[2]) for b in middle) + [(core[2], core[2])]:
        if left - edge >= CHANNEL - 1e-6:
            channels["west" if not channels else "east"] = [edge, left]
        edge = max(edge, right)
    if sorted(channels) != ["east", "west"]:
        fail("the middle row has %d channels, the plan two" % len(channels))
    mouths = {}
    depth = MOUTH_ROWS * row_height
    for name, (left, right) in channels.items():
        spans = [k["box"] for k in keepouts if k["kind"] == "channel" and k["box"][0] < right and k["box"][2] > left
                 and any(k["box"][1] < b[3] and k["box"][3] > b[1] for b in middle)]
        south_end = min(b[1] for b in spans)
        north_end = max(b[3] for b in spans)
        mouths[name + "_south"] = [left - CHANNEL / 2, south_end - depth, right + CHANNEL / 2, south_end]
        mouths[name + "_north"] = [left - CHANNEL / 2, north_end, right + CHANNEL / 2, north_end + depth]
    placement = {
        "seam": seam,
        "data_region": [core[0], core[1], core[2], seam],
        "channels": channels,
        "mouths": mouths,
        "units": [{"pattern": p, "unit": u, "band": b, "channel": c} for p, u, b, c in UNITS],
        "ports": [{"pattern": p, "unit": u} for p, u in PORT_UNITS],
        "default_unit": "ingress",
    }

    record = {
        "utilization": UTILIZATION,
        "aspect": ASPECT,
        "cell_area_um2": cells,
        "cell_area_from": "option" if args.cell_area is not None else "database",
        "macro_area_um2": macro_area,
        "target_core_area_um2": core_area,
        "die": list(die),
        "core": list(core),
        "layout": layout,
        "bands": bands,
        "macros": {role: dict(macros[role], **placed[role]) for role in placed},
        "keepouts": keepouts,
        "pins": pin_regions,
        "placement": placement,
    }
    write_outputs(args.output, record)
    print("floorplan: %s, core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%"
          % (layout, core_width, core_height, cells, macro_area,
             100 * (cells + macro_area) / (core_width * core_height)))


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def write_outputs(directory, record):
    os.makedirs(directory, exist_ok=True)
    header = "# Generated by flow/floorplan.py from the synthesized database; do not edit.\n"

    die = " ".join("%.3f" % v for v in record["die"])
    core = " ".join("%.3f" % v for v in record["core"])
    write_if_changed(os.path.join(directory, "floorplan.mk"),
                     header + "export DIE_AREA = %s\nexport CORE_AREA = %s\n" % (die, core))

    lines = [header]
    for role in sorted(record["macros"]):
        macro = record["macros"][role]
        lines.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact\n"
                     % (macro["instance"], macro["x"], macro["y"], macro["orient"]))
    lines.append("\n")
    for keepout in record["keepouts"]:
        lines.append("create_blockage -region {%s}\n" % " ".join("%.3f" % v for v in keepout["box"]))
    write_if_changed(os.path.join(directory, "macro_placement.tcl"), "".join(lines))

    lines = [header]
    for side in ("west", "east", "south"):
        region = record["pins"][side]
        low, high = region["range"]
        # In bit order, so that the chip can route each bus straight across
        lines.append("set_io_pin_constraint -region %s:%.3f-%.3f -group -order -pin_names {%s}\n"
                     % (region["edge"], low, high, " ".join(region["pins"])))
    clock = record["pins"]["clock"]
    # place_pin centres the shape on its location, so the 0.8 um pin is set 0.4 um inside the edge
    lines.append("place_pin -pin_name clk -layer Metal2 -location {%.3f %.3f} -pin_size {0.2 0.8}\n"
                 % (clock["range"][0], record["die"][1] + 0.4))
    write_if_changed(os.path.join(directory, "io_constraints.tcl"), "".join(lines))

    write_if_changed(os.path.join(directory, "floorplan.json"), json.dumps(record, indent=1) + "\n")


if __name__ == "__main__":
    main()
