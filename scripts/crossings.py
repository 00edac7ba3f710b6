"""Signal nets crossing the middle macro row: openroad -python crossings.py --database DB --floorplan floorplan.json"""

import argparse
import json
import os
import sys

from openroad import Design, Tech

# Twice the plan's "about 80" signals between the bands. That figure counts functional signals,
# so the links of the scan chains to their pins and between their segments are counted apart.
LIMIT = 160
# A net crosses in a channel when the pins on one side of the row all lie within this reach of
# the channel, as the floorplan generator's channel mouths do; a route from there through the
# channel to the far side's pins needs no detour.
MOUTH_REACH = 23.0
# Gaps narrower than this are left by macro widths off the placement grid and hold no routing track.
SLIVER = 2.0
# A floorplan macro further than this from its database placement means the files come from different runs.
PLACEMENT_TOLERANCE = 1.0
MIDDLE_ROWS = ("middle_upper", "middle_lower")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
WORST = 20


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--report")
    parser.add_argument("--clock-port", default="clk")
    return parser.parse_args()


def finish(failures):
    if failures:
        print("CROSSINGS FAIL: %s" % "; ".join(failures))
        sys.exit(1)
    print("CROSSINGS PASS")
    sys.exit(0)


def channel_names(count):
    if count == 1:
        return ["only"]
    if count == 2:
        return ["west", "east"]
    if count == 3:
        return ["west", "middle", "east"]
    return ["west"] + ["middle%d" % index for index in range(1, count - 1)] + ["east"]


def middle_row(plan):
    """Seam, channels and slivers of the middle row, or a reason why there are none."""
    macros = plan.get("macros", {})
    if isinstance(macros, dict):
        macros = [dict(entry, name=name) for name, entry in macros.items()]
    rows = {row: [macro for macro in macros if macro.get("row") == row] for row in MIDDLE_ROWS}
    for row in MIDDLE_ROWS:
        if not rows[row]:
            return None, "floorplan has no %s macro" % row
    seam = min(macro["box"][1] for macro in rows["middle_upper"])

    # Gaps between macro columns of either half
    core_x0, core_x1 = plan["core"][0], plan["core"][2]
    spans = sorted((macro["box"][0], macro["box"][2]) for row in MIDDLE_ROWS for macro in rows[row])
    gaps = []
    edge = core_x0
    for x0, x1 in spans:
        if x0 > edge:
            gaps.append((edge, min(x0, core_x1)))
        edge = max(edge, x1)
    if edge < core_x1:
        gaps.append((edge, core_x1))
    channels = [gap for gap in gaps if gap[1] - gap[0] >= SLIVER]
    slivers = [gap for gap in gaps if gap[1] - gap[0] < SLIVER]
    if not channels:
        return None, "middle row has no channel"
    named = [(name, x0, x1) for name, (x0, x1) in zip(channel_names(len(channels)), channels)]
    return {"seam": seam, "channels": named, "slivers": slivers,
            "macros": rows["middle_upper"] + rows["middle_lower"]}, None


def box_um(dbbox, units):
    return [dbbox.xMin() / units, dbbox.yMin() / units, dbbox.xMax() / units, dbbox.yMax() / units]


def placement_check(block, row, units):
    """Middle-row macros of the floorplan that the database does not have in the same place."""
    mismatches = []
    for macro in row["macros"]:
        inst = block.findInst(macro.get("instance", ""))
        if inst is None:
            mismatches.append("%s missing" % macro.get("instance", macro["name"]))
            continue
        placed = box_um(inst.getBBox(), units)
        if max(abs(a - b) for a, b in zip(placed, macro["box"])) > PLACEMENT_TOLERANCE:
            mismatches.append("%s at %s" % (inst.getName(), ",".join("%.1f" % value for value in placed)))
    return mismatches


def cell_kinds(block):
    """Masters that pass a clock on: buffers and inverters by their single output, clock gates by GCLK."""
    clock_outputs = {}
    constant = set()
    for lib in block.getDb().getLibs():
        for master in lib.getMasters():
            inputs = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")
                      and term.getIoType() == "INPUT"]
            outputs = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")
                       and term.getIoType() == "OUTPUT"]
            if master.isBlock():
                continue
            if not inputs and outputs:
                constant.add(master.getName())
            elif any(term.getName() == "GCLK" for term in outputs):
                clock_outputs[master.getName()] = "GCLK"
            elif len(inputs) == 1 and len(outputs) == 1:
                clock_outputs[master.getName()] = outputs[0].getName()
    return clock_outputs, constant


def clock_nets(block, port, clock_outputs, constant):
    """Nets of the clock tree from the port, and any other net that drives a clock pin."""
    nets = set()
    bterm = block.findBTerm(port)
    pending = [bterm.getNet()] if bterm is not None and bterm.getNet() is not None else []
    while pending:
        net = pending.pop()
        if net.getId() in nets:
            continue
        nets.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master not in clock_outputs:
                continue
            output = iterm.getInst().findITerm(clock_outputs[master])
            if output is not None and output.getNet() is not None:
                pending.append(output.getNet())

    # Other nets into clock pins, leaving out tied BIST clocks
    for net in block.getNets():
        if net.getId() in nets or net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if any(iterm.getInst().getMaster().getName() in constant for iterm in drivers):
            continue
        if any(iterm.getSigType() == "CLOCK" and iterm.isInputSignal() for iterm in net.getITerms()):
            nets.add(net.getId())
    return nets, bterm is not None


def net_pins(net, units):
    """Location in um and name of each pin of the net, and its driver."""
    pins = []
    driver = None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getType() in PHYSICAL_TYPES or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        name = "%s/%s" % (inst.getName(), iterm.getMTerm().getName())
        pins.append((x / units, y / units, name))
        if iterm.isOutputSignal():
            driver = name
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if not found:
            box = bterm.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        pins.append((x / units, y / units, bterm.getName()))
        if bterm.getIoType() in ("INPUT", "INOUT") and driver is None:
            driver = bterm.getName()
    return pins, driver or "-"


def channel_of(pins, seam, channels):
    """The channel that a crossing net takes, and its detour: twice the farthest x distance from
    the channel of the pins on the side that lies closer to it."""
    best = None
    for name, c0, c1 in channels:
        for side in (True, False):
            distances = [max(c0 - x, x - c1, 0.0) for x, y, _ in pins if (y > seam) == side]
            reach = max(distances)
            if best is None or reach < best[1]:
                best = (name, reach)
    return best[0], 2 * best[1], best[1] <= MOUTH_REACH


def scan_link(net, depth=0):
    """A net whose loads, through buffers, are only scan inputs of flops and scan_out pins."""
    if depth > 8:
        return False
    loads = 0
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getType() in PHYSICAL_TYPES:
            continue
        loads += 1
        if iterm.getMTerm().getName() == "SCD":
            continue
        if not inst.getMaster().getName().startswith("sg13g2_buf_"):
            return False
        output = inst.findITerm("X")
        if output is None or output.getNet() is None or not scan_link(output.getNet(), depth + 1):
            return False
    for bterm in net.getBTerms():
        if bterm.getIoType() != "OUTPUT":
            continue
        loads += 1
        if not bterm.getName().startswith("scan_out"):
            return False
    return loads > 0


def main():
    arguments = parse_arguments()
    failures = []
    for path in (arguments.database, arguments.floorplan):
        if not os.path.exists(path):
            failures.append("%s is missing" % path)
    if failures:
        finish(failures)

    try:
        with open(arguments.floorplan) as handle:
            row, reason = middle_row(json.load(handle))
    except (ValueError, KeyError, TypeError, IndexError) as error:
        row, reason = None, "floorplan %s unreadable (%s)" % (arguments.floorplan, error)
    if row is None:
        finish([reason])

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    # Database against floorplan
    mismatches = placement_check(block, row, units)
    if mismatches:
        failures.append("floorplan macros not as placed (%s)" % ", ".join(mismatches[:3]))
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES]
    placed = sum(1 for inst in cells if inst.isPlaced())
    if placed == 0:
        failures.append("no placed standard cells")
    elif placed < len(cells):
        failures.append("%d standard cells not placed" % (len(cells) - placed))

    clock_outputs, constant = cell_kinds(block)
    clocks, has_port = clock_nets(block, arguments.clock_port, clock_outputs, constant)
    if not has_port:
        failures.append("no clock port %s" % arguments.clock_port)

    # Nets with pins on both sides of the seam
    seam = row["seam"]
    channels = row["channels"]
    crossings = []
    clock_crossings = 0
    routed = False
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        routed = routed or wire is not None
        pins, driver = net_pins(net, units)
        north = sum(1 for pin in pins if pin[1] > seam)
        south = len(pins) - north
        if not north or not south:
            continue
        if net.getId() in clocks:
            clock_crossings += 1
            continue
        x0 = min(pin[0] for pin in pins)
        x1 = max(pin[0] for pin in pins)
        y0 = min(pin[1] for pin in pins)
        y1 = max(pin[1] for pin in pins)
        span = (x1 - x0) + (y1 - y0)
        channel, detour, inside = channel_of(pins, seam, channels)
        length = wire.getLength() / units if wire is not None else None
        crossings.append({
            "net": net.getName(), "driver": driver, "north": north, "south": south, "scan": scan_link(net),
            "box": (x0, y0, x1, y1), "span": span, "channel": channel if inside else "none",
            "nearest": channel, "detour": detour, "routed": length,
            "ratio": length / span if length is not None and span > 0 else None})

    # Summary
    print("database %s" % arguments.database)
    print("seam at y %.2f um, %s" % (seam, "routed" if routed else "not routed"))
    for name, c0, c1 in channels:
        count = sum(1 for crossing in crossings if crossing["channel"] == name)
        print("channel %-8s x %7.2f to %7.2f um (%5.2f um wide): %4d nets" % (name, c0, c1, c1 - c0, count))
    for c0, c1 in row["slivers"]:
        print("sliver left out x %7.2f to %7.2f um" % (c0, c1))
    outside = [crossing for crossing in crossings if crossing["channel"] == "none"]
    print("outside every channel: %d nets" % len(outside))
    print("clock crossings: %d nets (not counted)" % clock_crossings)
    functional = [crossing for crossing in crossings if not crossing["scan"]]
    print("crossing nets: %d functional (limit %d), %d scan links" % (
        len(functional), arguments.limit, len(crossings) - len(functional)))
    worst = max(crossings, key=lambda crossing: crossing["detour"], default=None)
    if worst:
        print("worst detour: %.1f um (%s)" % (worst["detour"], worst["net"]))
    else:
        print("worst detour: none")
    ratios = [crossing for crossing in crossings if crossing["ratio"] is not None]
    if routed:
        unrouted = len(crossings) - len(ratios)
        steepest = max(ratios, key=lambda crossing: crossing["ratio"], default=None)
        if steepest:
            print("worst routed/straight: %.2f (%s, %.1f um routed over %.1f um)"
                  % (steepest["ratio"], steepest["net"], steepest["routed"], steepest["span"]))
        print("unrouted crossing nets: %d" % unrouted)

    # Worst nets
    ranked = sorted(crossings, key=lambda crossing: (-crossing["detour"], -(crossing["ratio"] or 0), crossing["net"]))
    if ranked:
        print("%-44s %-8s %7s %7s %6s %6s %s" % ("net", "channel", "detour", "span", "routed", "ratio", "box (um)"))
    for crossing in ranked[:WORST]:
        print("%-44s %-8s %7.1f %7.1f %6s %6s %s" % (
            crossing["net"][:44], crossing["channel"], crossing["detour"], crossing["span"],
            "%.0f" % crossing["routed"] if crossing["routed"] is not None else "-",
            "%.2f" % crossing["ratio"] if crossing["ratio"] is not None else "-",
            " ".join("%.1f" % value for value in crossing["box"])))

    # Every crossing net
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\t".join(["net", "driver", "scan", "north", "south", "x0", "y0", "x1", "y1", "span", "channel",
                                    "nearest", "detour", "routed", "ratio"]) + "\n")
            for crossing in ranked:
                handle.write("\t".join([crossing["net"], crossing["driver"], "yes" if crossing["scan"] else "no",
                                        str(crossing["north"]),
                                        str(crossing["south"])]
                                       + ["%.2f" % value for value in crossing["box"]]
                                       + ["%.2f" % crossing["span"], crossing["channel"], crossing["nearest"],
                                          "%.2f" % crossing["detour"],
                                          "%.2f" % crossing["routed"] if crossing["routed"] is not None else "-",
                                          "%.3f" % crossing["ratio"] if crossing["ratio"] is not None else "-"])
                             + "\n")

    if outside:
        failures.append("%d nets cross outside every channel" % len(outside))
    if len(functional) > arguments.limit:
        failures.append("%d functional crossing nets over the limit of %d" % (len(functional), arguments.limit))
    finish(failures)


if __name__ == "__main__":
    main()
