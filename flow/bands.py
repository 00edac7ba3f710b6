"""Band regions and channel crossings on the floorplan database: openroad -python bands.py --database DB --floorplan JSON --output DB"""

import argparse
import collections
import json
import math
import re
import sys

import odb
from openroad import Design, Tech

# Where a net joins cells on both sides of the middle row, a buffer at each mouth of its
# channel carries it across, so that no wire before routing is drawn over the macros. The
# wire between the two is held as it is, which also keeps repair from removing them.
CROSSING_BUFFER = "sg13g2_buf_4"
DIODE = "sg13g2_antennanp"
# Nets with more pins than this are global controls; they take no part in the labelling
GLOBAL_FANOUT = 64
# Mouth buffers stand one buffer width apart, which leaves the router room for their pins
SLOT_PITCH = 2
DENSITY_GROWTH = 1.2
PROPAGATION_PASSES = 30


def fail(message):
    sys.exit("bands: " + message)


def unit_of(name, rules):
    """The plan's unit of an instance, from its place in the hierarchy."""
    path = name.replace("\\", "")
    for pattern, unit in rules:
        if re.match(pattern, path):
            return unit
    return None


def clock_nets(block):
    """Nets of the clock network: from the clk port through buffers, inverters and clock gates."""
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        fail("no clock net")
    found = set()
    queue = [port.getNet()]
    while queue:
        net = queue.pop()
        if net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getSigType() == "CLOCK" and not re.match(r"sg13g2_(s?lgcp)", master):
                continue
            if not re.match(r"sg13g2_(buf|inv|s?lgcp)", master):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--density", required=True, help="make fragment with the placement density")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    placement = plan["placement"]
    rules = [(entry["pattern"], entry["unit"]) for entry in placement["units"]]
    unit_band = {entry["unit"]: entry["band"] for entry in placement["units"]}
    unit_channel = {entry["unit"]: entry["channel"] for entry in placement["units"]}
    port_units = [(entry["pattern"], entry["unit"]) for entry in placement["ports"]]
    seam = placement["seam"]

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    units_per_micron = block.getDbUnitsPerMicron()

    def dbu(value):
        return int(round(value * units_per_micron))

    # Units from the hierarchy
    label = {}
    fixed = set()
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        unit = unit_of(name, rules)
        if master.isBlock():
            if unit is None:
                fail("macro %s belongs to no unit" % name)
            side = "north" if inst.getLocation()[1] >= dbu(seam) else "south"
            if side != unit_band[unit]:
                fail("macro %s of %s lies %s of the seam" % (name, unit, side))
            label[name] = unit
            fixed.add(name)
            continue
        cells.append(inst)
        if unit is not None and not name.startswith("_"):
            label[name] = unit
            fixed.add(name)
    port_label = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        unit = unit_of(bterm.getName(), port_units)
        if unit is None:
            fail("port %s belongs to no unit" % bterm.getName())
        port_label[bterm.getName()] = unit

    # Remaining cells take the unit of most of their neighbours
    clocks = clock_nets(block)
    nets = []
    inst_nets = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in clocks:
            continue
        pins = [iterm.getInst().getName() for iterm in net.getITerms()]
        if len(pins) + len(net.getBTerms()) > GLOBAL_FANOUT:
            continue
        entry = (pins, [port_label[bterm.getName()] for bterm in net.getBTerms()])
        nets.append(entry)
        for pin in set(pins):
            inst_nets[pin].append(entry)
    free = [inst.getName() for inst in cells if inst.getName() not in fixed]
    for sweep in range(PROPAGATION_PASSES):
        changed = 0
        for name in free:
            votes = collections.Counter()
            for pins, port_units_on_net in inst_nets.get(name, []):
                weight = 1.0 / max(1, len(pins) + len(port_units_on_net) - 1)
                for other in pins:
                    if other != name and other in label:
                        votes[label[other]] += weight
                for unit in port_units_on_net:
                    votes[unit] += weight
            if not votes:
                continue
            best = max(sorted(votes), key=lambda unit: votes[unit])
            if label.get(name) != best and votes[best] > votes.get(label.get(name), 0.0):
                label[name] = best
                changed += 1
        if changed == 0:
            break
    unlabelled = [name for name in free if name not in label]
    for name in unlabelled:
        label[name] = placement["default_unit"]

    # Logic cones
    # A gate whose fan-out reaches registers, macros or ports of one band only belongs to that
    # band, whatever its neighbours: voting alone split the integral adder's carry chain, which
    # then crossed the row four times.
    band = {name: unit_band[unit] for name, unit in label.items()}
    inst_of = {inst.getName(): inst for inst in cells}
    free_set = set(free)
    reach = {}

    def cone_bands(name):
        if name in reach:
            return reach[name]
        reach[name] = set()
        found = set()
        for output in inst_of[name].getITerms():
            if not output.isOutputSignal() or output.getNet() is None or output.getNet().getName() in clocks:
                continue
            net = output.getNet()
            found |= {unit_band[port_label[bterm.getName()]] for bterm in net.getBTerms()}
            for sink in net.getITerms():
                if sink.isOutputSignal():
                    continue
                other = sink.getInst().getName()
                if other in free_set:
                    found |= cone_bands(other)
                elif other in band:
                    found.add(band[other])
        reach[name] = found
        return found

    sys.setrecursionlimit(100000)
    coned = 0
    for name in free:
        sides = cone_bands(name)
        if len(sides) == 1:
            side = next(iter(sides))
            if band[name] != side:
                coned += 1
            band[name] = side

    # Fewer nets across the seam
    # A cell that the labelling put on one side moves to the other when that takes more nets
    # off the seam than it puts on it. Registers, macros and ports stay.
    counts = []
    for pins, port_units_on_net in nets:
        count = collections.Counter(band[pin] for pin in pins)
        count.update(unit_band[unit] for unit in port_units_on_net)
        counts.append(count)
    net_index = {id(entry): index for index, entry in enumerate(nets)}
    moved = 0
    for sweep in range(PROPAGATION_PASSES):
        changed = 0
        for name in free:
            here = band[name]
            there = "north" if here == "south" else "south"
            gain = 0
            for entry in inst_nets.get(name, []):
                count = counts[net_index[id(entry)]]
                mine = entry[0].count(name)
                cut_now = count[here] > 0 and count[there] > 0
                cut_then = count[here] - mine > 0 and count[there] + mine > 0
                gain += int(cut_now) - int(cut_then)
            if gain > 0:
                for entry in inst_nets.get(name, []):
                    count = counts[net_index[id(entry)]]
                    mine = entry[0].count(name)
                    count[here] -= mine
                    count[there] += mine
                band[name] = there
                changed += 1
        moved += changed
        if changed == 0:
            break

    # Clock gates
    # A gate goes with most of its registers; the clock tree gives each group of them a copy.
    for inst in cells:
        if not re.match(r"sg13g2_s?lgcp", inst.getMaster().getName()):
            continue
        output = inst.findITerm("GCLK").getNet()
        sides = collections.Counter(band[iterm.getInst().getName()] for iterm in (output.getITerms() if output else [])
                                    if iterm.getSigType() == "CLOCK" and not iterm.isOutputSignal())
        if sides:
            band[inst.getName()] = max(sorted(sides), key=lambda side: sides[side])

    # Nets across the seam
    def side_of_pin(iterm):
        return band[iterm.getInst().getName()]

    crossings = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in clocks or net.isSpecial():
            continue
        sides = collections.defaultdict(list)
        for iterm in net.getITerms():
            sides[side_of_pin(iterm)].append(iterm)
        for bterm in net.getBTerms():
            sides[unit_band[port_label[bterm.getName()]]].append(bterm)
        if len(sides) < 2:
            continue
        driver = net.getFirstOutput()
        if driver is not None:
            driver_side = side_of_pin(driver)
        else:
            inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if not inputs:
                fail("net %s crosses the seam and has no driver" % net.getName())
            driver_side = unit_band[port_label[inputs[0].getName()]]
        units_on_net = {label[iterm.getInst().getName()] for iterm in net.getITerms()}
        units_on_net |= {port_label[bterm.getName()] for bterm in net.getBTerms()}
        channel = "west" if any(unit_channel[unit] == "west" for unit in units_on_net) else "east"
        crossings.append((net, driver_side, channel, sides))

    # Report
    area = collections.Counter()
    count = collections.Counter()
    for inst in cells:
        master = inst.getMaster()
        unit = label[inst.getName()]
        area[unit] += master.getWidth() * master.getHeight() / units_per_micron ** 2
        count[unit] += 1
    with open(args.report, "w") as handle:
        handle.write("unit\tband\tcells\tarea_um2\n")
        for unit in sorted(area):
            handle.write("%s\t%s\t%d\t%.0f\n" % (unit, unit_band[unit], count[unit], area[unit]))
        handle.write("\nlabelled by neighbours %d, by default %d, moved by their cone %d, moved across the seam %d\n"
                     % (len(free) - len(unlabelled), len(unlabelled), coned, moved))
        handle.write("crossings %d (west %d, east %d)\n" % (
            len(crossings), sum(1 for c in crossings if c[2] == "west"), sum(1 for c in crossings if c[2] == "east")))
        handle.write("\nnet\tchannel\tdriver side\tunits north\tunits south\n")
        for net, driver_side, channel, sides in crossings:
            names = {side: sorted({label[pin.getInst().getName()] if isinstance(pin, odb.dbITerm)
                                   else port_label[pin.getName()] for pin in pins}) for side, pins in sides.items()}
            handle.write("%s\t%s\t%s\t%s\t%s\n" % (net.getName(), channel, driver_side,
                                                   ",".join(names["north"]), ",".join(names["south"])))
    # Band region: the data band's cells stay south of the seam, and every other cell north of it
    region = odb.dbRegion_create(block, "band_data")
    region.setRegionType("EXCLUSIVE")
    box = placement["data_region"]
    odb.dbBox_create(region, dbu(box[0]), dbu(box[1]), dbu(box[2]), dbu(box[3]))
    group = odb.dbGroup_create(region, "band_data")
    members = 0
    for inst in cells:
        if band[inst.getName()] == "south":
            group.addInst(inst)
            members += 1

    # Buffers at the channel mouths
    # Slots fill the rows nearest the channel first, so the wire through it stays short.
    buffer_master = block.getDataBase().findMaster(CROSSING_BUFFER)
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    slots = {}
    for mouth, (x0, y0, x1, y1) in placement["mouths"].items():
        toward = "north" if mouth.endswith("_south") else "south"
        found = []
        for row in block.getRows():
            row_box = row.getBBox()
            if row_box.yMin() < dbu(y0) - 1 or row_box.yMax() > dbu(y1) + 1:
                continue
            site = row.getSite().getWidth()
            origin = row.getOrigin()[0]
            left = max(dbu(x0), row_box.xMin())
            right = min(dbu(x1), row_box.xMax())
            first = origin + -(-(left - origin) // site) * site
            width = buffer_master.getWidth()
            for x in range(first, right - width + 1, SLOT_PITCH * width):
                if any(b.xMin() < x + width and b.xMax() > x and b.yMin() < row_box.yMax() and b.yMax() > row_box.yMin()
                       for b in blockages):
                    continue
                distance = (dbu(y1) - row_box.yMax()) if toward == "north" else (row_box.yMin() - dbu(y0))
                offset = 2 * x + width - dbu(x0) - dbu(x1)
                found.append((distance, abs(offset), x, row_box.yMin(), row.getOrient(), offset < 0))
        found.sort()
        slots[mouth] = {west: list(reversed([slot[:5] for slot in found if slot[5] == west])) for west in (True, False)}

    # The wire through a channel ends at the far buffer's input on Metal2 and is long enough to
    # break the antenna rule there (channel_60 in r13: a ratio of 312 against 200, which repair
    # after routing did not mend). A diode stands beside every far buffer, in its slot's gap.
    diode_master = block.getDataBase().findMaster(DIODE)

    def add_diode(buffer, net, name):
        diode = odb.dbInst_create(block, diode_master, name)
        diode.findITerm("A").connect(net)
        x, y = buffer.getLocation()
        diode.setOrient(buffer.getOrient())
        diode.setLocation(x + buffer.getMaster().getWidth(), y)
        diode.setPlacementStatus("FIRM")
        if buffer.getGroup() is not None:
            group.addInst(diode)

    # The two buffers of a pair stand on opposite sides of the channel's centre line, so that
    # the straight wire between them runs inside the channel.
    def take_slot(mouth, west):
        if not slots[mouth][west]:
            fail("no free slot at the %s mouth" % mouth)
        return slots[mouth][west].pop()
    for index, (net, driver_side, channel, sides) in enumerate(crossings):
        far_side = "south" if driver_side == "north" else "north"
        near = odb.dbInst_create(block, buffer_master, "channel_%d_%s" % (index, driver_side))
        far = odb.dbInst_create(block, buffer_master, "channel_%d_%s" % (index, far_side))
        through = odb.dbNet_create(block, "channel_%d" % index)
        far_net = odb.dbNet_create(block, "%s_%s" % (net.getName(), far_side))
        for pin in sides[far_side]:
            pin.disconnect()
            pin.connect(far_net)
        near.findITerm("A").connect(net)
        near.findITerm("X").connect(through)
        far.findITerm("A").connect(through)
        far.findITerm("X").connect(far_net)
        for inst, side in ((near, driver_side), (far, far_side)):
            distance, centre, x, y, orient = take_slot("%s_%s" % (channel, side), (index % 2 == 0) == (side == "south"))
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            if side == "south":
                group.addInst(inst)
        add_diode(far, through, "channel_%d_diode" % index)
        through.setDoNotTouch(True)
    # Scan ports
    # Scan chains are stitched after the first placement, each inside one band. A chain in the
    # statistics band reaches its scan_in and scan_out pins through a pair of these buffers at
    # the west channel; flow/scan_stitch.tcl joins the pairs that it needs and removes the rest.
    scan_pairs = 0
    for port in block.getBTerms():
        match = re.match(r"scan_(in|out)\[(\d+)\]$", port.getName())
        if not match:
            continue
        kind, chain = match.groups()
        stem = "scan_%s_%s" % (kind, chain)
        first, second = ("south", "north") if kind == "in" else ("north", "south")
        through = odb.dbNet_create(block, stem + "_channel")
        for side in (first, second):
            inst = odb.dbInst_create(block, buffer_master, "%s_%s" % (stem, side))
            # A net may not share its name with an instance in the Verilog netlist
            outer = odb.dbNet_create(block, "%s_%s_net" % (stem, side))
            if side == first:
                inst.findITerm("A").connect(outer)
                inst.findITerm("X").connect(through)
            else:
                inst.findITerm("A").connect(through)
                inst.findITerm("X").connect(outer)
            distance, centre, x, y, orient = take_slot("west_" + side, (scan_pairs % 2 == 0) == (side == "south"))
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            if side == "south":
                group.addInst(inst)
            if side == second:
                add_diode(inst, through, "%s_diode" % stem)
        through.setDoNotTouch(True)
        scan_pairs += 1

    # Placement density
    # The statistics band holds most of the cells. Its target density is the band's own fill
    # once the tree, the port buffers and repair have added their usual 20%, so that its
    # units spread over the whole band, the free north-east slot included.
    def free_area(x0, y0, x1, y1):
        area = (x1 - x0) * (y1 - y0)
        obstacles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
        obstacles += [blockage.getBBox() for blockage in block.getBlockages()]
        for box in obstacles:
            width = min(x1, box.xMax()) - max(x0, box.xMin())
            height = min(y1, box.yMax()) - max(y0, box.yMin())
            if width > 0 and height > 0:
                area -= width * height
        return area / units_per_micron ** 2
    core = block.getCoreArea()
    band_area = {
        "south": free_area(core.xMin(), core.yMin(), core.xMax(), dbu(seam)),
        "north": free_area(core.xMin(), dbu(seam), core.xMax(), core.yMax()),
    }
    band_cells = collections.Counter()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            side = "south" if inst.getGroup() is not None else "north"
            band_cells[side] += inst.getMaster().getWidth() * inst.getMaster().getHeight() / units_per_micron ** 2
    fill = {side: band_cells[side] / band_area[side] for side in band_area}
    density = math.ceil(100 * DENSITY_GROWTH * max(fill.values())) / 100
    with open(args.density, "w") as handle:
        handle.write("# Generated by flow/bands.py from the floorplan database; do not edit.\n")
        handle.write("# Band fill: statistics %.3f of %.0f um2, data %.3f of %.0f um2\n"
                     % (fill["north"], band_area["north"], fill["south"], band_area["south"]))
        handle.write("export PLACE_DENSITY = %.2f\n" % density)

    print("bands: %d cells in the data band, %d crossings (%d west, %d east), %d scan pairs, "
          "%d labelled by default, density %.2f"
          % (members, len(crossings), sum(1 for c in crossings if c[2] == "west"),
             sum(1 for c in crossings if c[2] == "east"), scan_pairs, len(unlabelled), density))


    design.writeDb(args.output)


if __name__ == "__main__":
    main()
