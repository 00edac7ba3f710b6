"""Floorplan and scan rules on a placed database: openroad -python check_floorplan.py --database DB --config flow/config.mk"""

import argparse
import re
import sys

from openroad import Design, Tech

UTILIZATION = 0.53
# Placement adds port and repair buffers to the synthesized cells that sized the core.
UTILIZATION_TOLERANCE = 0.025
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHANNEL = 40.0
# A gap between macros this wide or wider is logic area, not a channel.
LOGIC_GAP = 3 * CHANNEL
SCAN_CHAINS = 8
# Chains are cut by location and the reset synchronizer's pair stays in one, so lengths differ by a few flops.
CHAIN_SPREAD = 0.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%-5s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def box_of(dbbox, units):
    return (dbbox.xMin() / units, dbbox.yMin() / units, dbbox.xMax() / units, dbbox.yMax() / units)


def flow_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def pin_edge(inst, box, units):
    """The edge of the placed macro that holds its signal pins, or None if they are not on one edge."""
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = box_of(iterm.getBBox(), units)
        if abs(pin[1] - box[1]) < 1.0:
            edges.add("south")
        elif abs(pin[3] - box[3]) < 1.0:
            edges.add("north")
        elif abs(pin[0] - box[0]) < 1.0:
            edges.add("west")
        elif abs(pin[2] - box[2]) < 1.0:
            edges.add("east")
        else:
            edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


def check_outline(report, block, units, cells, macros):
    die = box_of(block.getDieArea(), units)
    core = box_of(block.getCoreArea(), units)
    for name, area in (("die", die), ("core", core)):
        ratio = (area[2] - area[0]) / (area[3] - area[1])
        report.check("aspect " + name, abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
                     "%.1f x %.1f um, %.3f:1 (target %.1f:1 within %.0f%%)"
                     % (area[2] - area[0], area[3] - area[1], ratio, ASPECT, 100 * ASPECT_TOLERANCE))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum((c[1][2] - c[1][0]) * (c[1][3] - c[1][1]) for c in cells)
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    utilization = (cell_area + macro_area) / core_area
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f%% within %.1f points)"
                 % (100 * utilization, cell_area, macro_area, core_area, 100 * UTILIZATION,
                    100 * UTILIZATION_TOLERANCE))
    return die, core


def check_macros(report, block, units, core, cells, macros, row_height):
    # Every pin edge faces logic: the strip beyond it lies in the core and under no other macro.
    for macro in macros:
        box = macro["box"]
        edge = macro["edge"]
        if edge == "south":
            strip = (box[0], box[1] - CHANNEL / 2, box[2], box[1])
        elif edge == "north":
            strip = (box[0], box[3], box[2], box[3] + CHANNEL / 2)
        else:
            report.check("macro pins", False, "%s: signal pins on %s" % (macro["name"], edge))
            continue
        inside = strip[1] >= core[1] - 1e-6 and strip[3] <= core[3] + 1e-6
        blocked = [m["name"] for m in macros if m is not macro and overlap(strip, m["box"])]
        report.check("macro pins", inside and not blocked,
                     "%s %s, pins %s%s" % (macro["name"], macro["orient"], edge,
                                           "" if inside and not blocked else
                                           " facing %s" % (blocked or "the core edge")))

    # Channels between neighbours in a row, free of cells
    channels = []
    for macro in macros:
        east = [m for m in macros if m["box"][0] >= macro["box"][2] - 1e-6
                and min(m["box"][3], macro["box"][3]) - max(m["box"][1], macro["box"][1]) > 1e-6]
        if not east:
            continue
        neighbour = min(east, key=lambda m: m["box"][0])
        gap = (macro["box"][2], max(macro["box"][1], neighbour["box"][1]),
               neighbour["box"][0], min(macro["box"][3], neighbour["box"][3]))
        if gap[2] - gap[0] < LOGIC_GAP:
            channels.append(("channel %s-%s" % (macro["name"], neighbour["name"]), gap))
    for name, gap in channels:
        width = gap[2] - gap[0]
        inside = [c[0] for c in cells if overlap(c[1], gap)]
        report.check("channel", width >= CHANNEL - 1e-6 and not inside,
                     "%s: %.1f um wide, %d cells in it%s" % (name, width, len(inside),
                                                            (" (%s)" % ", ".join(inside[:3])) if inside else ""))

    # One row of keep-out along each pin edge
    for macro in macros:
        box = macro["box"]
        if macro["edge"] == "south":
            keepout = (box[0], box[1] - row_height + 1e-3, box[2], box[1])
        else:
            keepout = (box[0], box[3], box[2], box[3] + row_height - 1e-3)
        inside = [c[0] for c in cells if overlap(c[1], keepout)]
        report.check("pin keep-out", not inside,
                     "%s: %d cells within a row of its pins%s" % (macro["name"], len(inside),
                                                                (" (%s)" % ", ".join(inside[:3])) if inside else ""))


def check_supplies(report, block, units, macros):
    # Every VDD!, VDDARRAY! and VSS! stripe of every macro has a Metal4-Metal5 via of its own net.
    vias = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = []
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    continue
                layers = set()
                via = wire.getTechVia() or wire.getBlockVia()
                if via is None:
                    continue
                for shape in via.getBoxes():
                    if shape.getTechLayer() is not None:
                        layers.add(shape.getTechLayer().getName())
                if {"Metal4", "Metal5"} <= layers:
                    boxes.append(box_of(wire, units))
        vias[net.getName()] = boxes
    for macro in macros:
        missing = []
        stripes = 0
        for iterm in macro["inst"].getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None:
                missing.append("%s unconnected" % iterm.getMTerm().getName())
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is None or shape.getTechLayer().getName() != "Metal4":
                        continue
                    placed = placed_box(box_of(shape, units), macro)
                    stripes += 1
                    if not any(overlap(placed, via) for via in vias.get(net.getName(), [])):
                        missing.append("%s at x %.1f" % (iterm.getMTerm().getName(), placed[0]))
        report.check("macro supply", not missing and stripes > 0,
                     "%s: %d Metal4 stripes, %d without a via%s" % (macro["name"], stripes, len(missing),
                                                                    (" (%s)" % ", ".join(missing[:3])) if missing else ""))


def placed_box(box, macro):
    """A box of the macro's master in die coordinates, for the orientations that rows allow."""
    x0, y0, x1, y1 = macro["box"]
    width, height = x1 - x0, y1 - y0
    xs = (box[0], box[2]) if macro["orient"] in ("R0", "MX") else (width - box[2], width - box[0])
    ys = (box[1], box[3]) if macro["orient"] in ("R0", "MY") else (height - box[3], height - box[1])
    return (x0 + xs[0], y0 + ys[0], x0 + xs[1], y0 + ys[1])


def check_pins(report, block, units, die):
    clock_box = None
    south_ends = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            report.check("pin side", False, "%s is not placed" % name)
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            report.check("supply pins", layers == {SUPPLY_LAYER}, "%s on %s" % (name, ", ".join(sorted(layers))))
            continue
        box = box_of(boxes[0], units)
        layer = boxes[0].getTechLayer().getName()
        side = ("west" if box[0] <= die[0] + 1e-3 else "east" if box[2] >= die[2] - 1e-3
                else "south" if box[1] <= die[1] + 1e-3 else "north" if box[3] >= die[3] - 1e-3 else "inside")
        wanted = ("west" if name.startswith("west_") else "east" if name.startswith("east_") else
                  "south" if name in ("clk", "rst_n") or name.startswith(("scan_", "test_")) else None)
        detail = "%s on the %s edge, %s" % (name, side, layer)
        passed = side == wanted and layer in SIGNAL_LAYERS
        if name == "clk":
            clock_box = box
            continue
        report.check("pin side", passed, detail)
        if side == "south":
            south_ends.append(box[2])
    # The clock enters at the east end of the south pins, beside the west channel
    if clock_box is not None:
        side = "south" if clock_box[1] <= die[1] + 1e-3 else "elsewhere"
        centre = (clock_box[0] + clock_box[2]) / 2
        last = max(south_ends, default=die[0])
        report.check("pin side", side == "south" and last < centre <= last + CHANNEL,
                     "clk on the %s edge, %.1f um east of the last south pin (within %.0f um)"
                     % (side, centre - last, CHANNEL))


def check_layers(report, block, settings):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report.check("routing layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 "flow routes signals on %s to %s" % (low or "?", high or "?"))
    above = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > 0 and layer.getName() not in SIGNAL_LAYERS:
                above.add(net.getName())
    report.check("routing layers", not above, "%d signal nets above Metal5" % len(above))
    top = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and layer.getName() == "TopMetal2":
                    top.add(net.getName())
    report.check("supply layers", not top, "TopMetal2 used by %s" % (sorted(top) or "no net"))


def is_buffer(master):
    # The database carries no Liberty functions here, so buffers go by the kit's names.
    return master.getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def buffer_output(iterm):
    """The output net of the buffer whose input is this pin, else None."""
    inst = iterm.getInst()
    if not is_buffer(inst.getMaster()):
        return None
    for other in inst.getITerms():
        if other.isOutputSignal() and other.getNet() is not None:
            return other.getNet()
    return None


def downstream(net):
    """Sink pins and ports of a net, looking through repair buffers."""
    pins, ports = [], []
    pending, visited = [net], set()
    while pending:
        current = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        ports += [b.getName() for b in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            output = buffer_output(iterm)
            if output is not None:
                pending.append(output)
            else:
                pins.append(iterm)
    return pins, ports


def upstream_port(net):
    """The port that drives a net, looking back through repair buffers."""
    for _ in range(100):
        if net is None:
            return None
        ports = [b.getName() for b in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst().getMaster()):
            return None
        inputs = [i for i in drivers[0].getInst().getITerms() if i.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def check_scan(report, block):
    # A free spare flop stays off the chains, its clock pin held by its cluster's tie cell.
    # A spare flop that a change has put to use counts as a scan flop.
    def free_spare(inst):
        clock = inst.findITerm("CLK").getNet() if inst.findITerm("CLK") is not None else None
        cluster = re.match(r"^(spare_c\d+)_", inst.getName())
        return (cluster is not None and clock is not None
                and clock.getName().startswith(cluster.group(1) + "_low_"))
    spares = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None and free_spare(inst)]
    if spares:
        print("free spare flops: %d, not counted as scan flops" % len(spares))
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None and inst not in spares]
    enabled = [inst for inst in scan_flops if upstream_port(inst.findITerm("SCE").getNet()) == "scan_en"]
    report.check("scan flops", scan_flops and len(enabled) == len(scan_flops),
                 "%d scan flops, %d with SCE on scan_en" % (len(scan_flops), len(enabled)))
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and inst.findITerm("SCD") is None and "gcp" not in inst.getMaster().getName()]
    report.check("scan flops", not flops, "%d flops without scan%s" % (len(flops), (
        " (%s)" % ", ".join(f.getName() for f in flops[:3])) if flops else ""))

    # The reset synchronizer's first stage: reset straight from rst_n, output into another flop's D
    reset_pins, _ = downstream(block.findBTerm("rst_n").getNet())
    synchronizer_first = set()
    for inst in [p.getInst() for p in reset_pins if p.getMTerm().getName() == "RESET_B"]:
        output = inst.findITerm("Q").getNet()
        if output is not None and any(p.getMTerm().getName() == "D" and p.getInst().findITerm("SCD") is not None
                                      for p in downstream(output)[0]):
            synchronizer_first.add(inst.getName())

    # Follow each chain from scan_in[k] through SCD and Q to scan_out[k]
    lengths = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        port_in = block.findBTerm("scan_in[%d]" % chain)
        port_out = "scan_out[%d]" % chain
        if port_in is None or port_in.getNet() is None:
            report.check("scan chain", False, "chain %d has no scan_in net" % chain)
            continue
        net = port_in.getNet()
        last = None
        length = 0
        ends = False
        while net is not None:
            pins, ports = downstream(net)
            if port_out in ports:
                ends = True
                break
            following = [p.getInst() for p in pins if p.getMTerm().getName() == "SCD"]
            if len(following) != 1 or following[0].getName() in seen:
                break
            last = following[0]
            seen.add(last.getName())
            length += 1
            net = last.findITerm("Q").getNet()
        bad_end = last is not None and last.getName() in synchronizer_first
        report.check("scan chain", ends and not bad_end and len(synchronizer_first) == 1,
                     "chain %d: %d flops%s%s%s" % (chain, length, "" if ends else ", does not reach " + port_out,
                                                   ", ends on the synchronizer's first stage" if bad_end else "",
                                                   "" if len(synchronizer_first) == 1 else
                                                   ", %d synchronizer first stages found" % len(synchronizer_first)))
        lengths.append(length)
    if lengths:
        mean = sum(lengths) / len(lengths)
        report.check("scan balance",
                     len(seen) == len(scan_flops) and max(lengths) - min(lengths) <= CHAIN_SPREAD * mean + 2,
                     "%d of %d scan flops on chains, %d to %d a chain"
                     % (len(seen), len(scan_flops), min(lengths), max(lengths)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--no-scan", action="store_true", help="before the chains are stitched")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    row_height = block.getRows()[0].getSite().getHeight() / units

    report = Report()
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.check("placed", not unplaced, "%d instances unplaced" % len(unplaced))

    cells = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = box_of(inst.getBBox(), units)
        if master.isBlock():
            macros.append({"name": inst.getName(), "inst": inst, "box": box, "orient": inst.getOrient(),
                           "edge": pin_edge(inst, box, units)})
        elif not master.isFiller() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            cells.append((inst.getName(), box))
    report.check("macros", len(macros) >= 9, "%d macros" % len(macros))

    die, core = check_outline(report, block, units, cells, macros)
    check_macros(report, block, units, core, cells, macros, row_height)
    check_supplies(report, block, units, macros)
    check_pins(report, block, units, die)
    check_layers(report, block, flow_settings(args.config))
    if not args.no_scan:
        check_scan(report, block)

    print("%s: %d failed" % ("FLOORPLAN FAIL" if report.failures else "FLOORPLAN PASS", report.failures))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
