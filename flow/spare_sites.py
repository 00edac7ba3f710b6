"""Spare cell clusters: sites from the global placement, written as JSON for flow/spares.tcl."""

import argparse
import json
import math
import sys

import odb

# Cluster content: two rows of cells, the flop row below and the gate row above it.
# Each input of a spare is held by one of the cluster's tie cells, eight inputs at most
# to a tie, since Liberty's fanout limit of 8 binds them too.
CLUSTER_ROWS = [
    [("tie_low_0", "sg13g2_tielo"), ("flop", "sg13g2_sdfrbpq_1"), ("mux2", "sg13g2_mux2_1"),
     ("tie_high_0", "sg13g2_tiehi"), ("nand2", "sg13g2_nand2_1"), ("inv", "sg13g2_inv_1")],
    [("tie_low_1", "sg13g2_tielo"), ("nor2", "sg13g2_nor2_1"), ("xnor2", "sg13g2_xnor2_1"),
     ("buf", "sg13g2_buf_8"), ("delay", "sg13g2_dlygate4sd3_1"), ("a21oi", "sg13g2_a21oi_1"),
     ("diode", "sg13g2_antennanp"), ("const_high", "sg13g2_tiehi"), ("const_low", "sg13g2_tielo")],
]
# A third row in the clusters at the likeliest places of a change: a second flop, MUX2 and buf_8
CHANGE_ROW = [("tie_low_2", "sg13g2_tielo"), ("flop_b", "sg13g2_sdfrbpq_1"), ("mux2_b", "sg13g2_mux2_1"),
              ("buf_b", "sg13g2_buf_8")]
# The diode and the two constant cells stay unconnected, like every spare output. A load whose
# cell a cluster does not hold is not tied there.
TIES = {
    "tie_low_0": [("flop", "D"), ("flop", "SCD"), ("flop", "SCE"), ("flop", "CLK"), ("flop", "RESET_B"),
                  ("mux2", "A0"), ("mux2", "A1"), ("mux2", "S")],
    "tie_high_0": [("nand2", "A"), ("nand2", "B"), ("inv", "A"), ("a21oi", "A1"),
                   ("a21oi", "A2"), ("a21oi", "B1")],
    "tie_low_1": [("nor2", "A"), ("nor2", "B"), ("xnor2", "A"), ("xnor2", "B"), ("buf", "A"), ("delay", "A"),
                  ("buf_b", "A")],
    "tie_low_2": [("flop_b", "D"), ("flop_b", "SCD"), ("flop_b", "SCE"), ("flop_b", "CLK"),
                  ("flop_b", "RESET_B"), ("mux2_b", "A0"), ("mux2_b", "A1"), ("mux2_b", "S")],
}

# Likeliest places of a change, each given a cluster of its own: registers by name and band
CHANGE_PLACES = [
    ("configuration decode", lambda name, north: name.startswith("u_config.")),
    ("flag logic", lambda name, north: name.startswith("u_mask_unit.") and "flag" in name),
    ("status words", lambda name, north: name.startswith("u_egress.") and "status" in name),
    ("west ingress", lambda name, north: name.startswith("u_ingress.")),
    ("east egress", lambda name, north: name.startswith("u_egress.") and not north),
]


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="global placement")
    parser.add_argument("--reach", type=float, default=140.0,
                        help="Manhattan distance from a register to its cluster's flop, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    # Widths of the two rows
    widths = []
    for row in CLUSTER_ROWS + [CHANGE_ROW]:
        width = 0
        for kind, master_name in row:
            master = db.findMaster(master_name)
            if master is None:
                sys.exit(f"spare_sites: no master {master_name}")
            width += master.getWidth()
        widths.append(width)
    footprint = max(widths)
    flop_offset = db.findMaster("sg13g2_tielo").getWidth() + db.findMaster("sg13g2_sdfrbpq_1").getWidth() // 2

    # Registers, macros, keep-outs and the channel buffers from the global placement
    registers = []
    cells = []
    obstacles = []
    channel_buffers = []
    region = block.findRegion("band_data")
    boundary = None
    if region is not None:
        boundary = max(box.yMax() for box in region.getBoundaries())
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            obstacles.append(box)
            continue
        cells.append((centre(box), master.getWidth() * master.getHeight()))
        if master.getName().startswith("sg13g2_sdfrbp"):
            x, y = centre(box)
            registers.append((inst.getName(), x, y))
        elif inst.getPlacementStatus() == "FIRM":
            channel_buffers.append(centre(box))
    for blockage in block.getBlockages():
        obstacles.append(blockage.getBBox())
    if not registers:
        sys.exit("spare_sites: no registers in the database")
    clock_pin = None
    clock = block.findBTerm("clk")
    if clock is not None:
        for pin in clock.getBPins():
            clock_pin = centre(pin.getBBox())

    # Cell density in 40 um bins, the free room above a site
    bin_size = 40 * units
    density = {}
    for (x, y), area in cells:
        key = (int(x // bin_size), int(y // bin_size))
        density[key] = density.get(key, 0) + area

    def local_density(x, y):
        total = 0
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                total += density.get((int(x // bin_size) + dx, int(y // bin_size) + dy), 0)
        return total / (9 * bin_size * bin_size)

    # Anchors: two abutting rows with room for the cluster, clear of macros, keep-outs,
    # the channel mouths and the clock pin. An anchor whose third row above is free as well
    # can take a cluster with the change row.
    margin = 6 * units
    rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
    step = 20 * rows[0].getSite().getWidth()

    def is_blocked(box):
        return any(box[0] < o.xMax() and o.xMin() < box[2] and box[1] < o.yMax() and o.yMin() < box[3]
                   for o in obstacles)

    anchors = []
    for index, (lower, upper) in enumerate(zip(rows, rows[1:])):
        low_box = lower.getBBox()
        up_box = upper.getBBox()
        if up_box.yMin() != low_box.yMax():
            continue
        top = rows[index + 2] if index + 2 < len(rows) else None
        if top is not None and (top.getBBox().yMin() != up_box.yMax() or top.getBBox().xMin() > low_box.xMin()
                                or top.getBBox().xMax() < low_box.xMax()):
            top = None
        x_min = max(low_box.xMin(), up_box.xMin()) + margin
        x_max = min(low_box.xMax(), up_box.xMax()) - margin - footprint
        site = lower.getSite().getWidth()
        x = x_min + (-(x_min - low_box.xMin())) % site
        while x <= x_max:
            box = (x - margin, low_box.yMin() - margin, x + footprint + margin, up_box.yMax() + margin)
            flop = (x + flop_offset, (low_box.yMin() + low_box.yMax()) / 2)
            near = [point for point in channel_buffers
                    if abs(point[0] - flop[0]) + abs(point[1] - flop[1]) < 40 * units]
            if clock_pin and abs(clock_pin[0] - flop[0]) + abs(clock_pin[1] - flop[1]) < 60 * units:
                near.append(clock_pin)
            if not is_blocked(box) and not near:
                tall = top is not None and not is_blocked(box[:3] + (top.getBBox().yMax() + margin,))
                anchors.append((x, lower, upper, flop, top if tall else None))
            x += step
    if not anchors:
        sys.exit("spare_sites: no free site for a cluster")

    reach = args.reach * units

    def distance(point, register):
        return abs(point[0] - register[1]) + abs(point[1] - register[2])

    # Tiles of a diamond lattice, whose cells are exactly the points within the reach of their
    # centre. The offset with the fewest occupied tiles sets the clusters.
    best = None
    for offset_x in range(0, int(2 * args.reach), 10):
        for offset_y in range(0, int(2 * args.reach), 10):
            tiles = set()
            for name, x, y in registers:
                u = (x / units - offset_x) + (y / units - offset_y)
                v = (x / units - offset_x) - (y / units - offset_y)
                tiles.add((math.floor(u / (2 * args.reach) + 0.5), math.floor(v / (2 * args.reach) + 0.5)))
            if best is None or len(tiles) < best[0]:
                best = (len(tiles), offset_x, offset_y)
    count, offset_x, offset_y = best
    tiles = {}
    for register in registers:
        name, x, y = register
        u = (x / units - offset_x) + (y / units - offset_y)
        v = (x / units - offset_x) - (y / units - offset_y)
        key = (math.floor(u / (2 * args.reach) + 0.5), math.floor(v / (2 * args.reach) + 0.5))
        tiles.setdefault(key, []).append(register)

    chosen = []

    def clear_of_clusters(anchor):
        x, lower = anchor[0], anchor[1]
        for other in chosen:
            if (abs(other["anchor"][1].getBBox().yMin() - lower.getBBox().yMin()) < 4 * lower.getBBox().dy()
                    and abs(other["anchor"][0] - x) < footprint + 10 * units):
                return False
        return True

    def place(members, reason, tall=False):
        # Among the sites within reach of every member, the one with the least cell area about it
        mean_x = sum(register[1] for register in members) / len(members)
        mean_y = sum(register[2] for register in members) / len(members)
        options = []
        for anchor in anchors:
            flop = anchor[3]
            if tall and anchor[4] is None:
                continue
            if abs(flop[0] - mean_x) + abs(flop[1] - mean_y) > 2 * reach:
                continue
            if not clear_of_clusters(anchor):
                continue
            worst = max(distance(flop, register) for register in members)
            options.append((worst > reach, local_density(*flop) if worst <= reach else worst,
                            abs(flop[0] - mean_x) + abs(flop[1] - mean_y), anchor))
        if not options:
            return None
        options.sort(key=lambda option: option[:3])
        cluster = {"anchor": options[0][3], "reason": reason}
        chosen.append(cluster)
        return cluster

    for key in sorted(tiles):
        place(tiles[key], "register cover")

    # Registers that no cluster reaches, where a tile's centre fell on a macro
    def uncovered():
        return [register for register in registers
                if min(distance(cluster["anchor"][3], register) for cluster in chosen) > reach]

    missing = uncovered()
    while missing:
        best_anchor = None
        for anchor in anchors:
            if not clear_of_clusters(anchor):
                continue
            gained = sum(1 for register in missing if distance(anchor[3], register) <= reach)
            if best_anchor is None or gained > best_anchor[0]:
                best_anchor = (gained, anchor)
        if best_anchor is None or best_anchor[0] == 0:
            sys.exit(f"spare_sites: {len(missing)} registers beyond reach of any site")
        chosen.append({"anchor": best_anchor[1], "reason": "register cover"})
        missing = uncovered()

    # Clusters that others make redundant, fewest registers first, after each cluster has moved
    # to the site nearest to the farthest of its own registers
    def reached(cluster):
        return sum(1 for register in registers if distance(cluster["anchor"][3], register) <= reach)

    def prune():
        for cluster in sorted(list(chosen), key=reached):
            rest = [other for other in chosen if other is not cluster]
            if all(min(distance(other["anchor"][3], register) for other in rest) <= reach for register in registers):
                chosen.remove(cluster)

    prune()
    for sweep in range(3):
        owned = {id(cluster): [] for cluster in chosen}
        for register in registers:
            nearest = min(chosen, key=lambda cluster: distance(cluster["anchor"][3], register))
            owned[id(nearest)].append(register)
        for cluster in chosen:
            members = owned[id(cluster)]
            if not members:
                continue
            current = cluster["anchor"]
            chosen.remove(cluster)
            best_site = (max(distance(current[3], register) for register in members), current)
            for anchor in anchors:
                flop = anchor[3]
                if abs(flop[0] - current[3][0]) + abs(flop[1] - current[3][1]) > reach:
                    continue
                worst = max(distance(flop, register) for register in members)
                if worst < best_site[0] and clear_of_clusters(anchor):
                    best_site = (worst, anchor)
            cluster["anchor"] = best_site[1]
            chosen.append(cluster)
        before = len(chosen)
        prune()
        if len(chosen) == before and sweep:
            break

    # One more cluster at each of the likeliest places of a change
    for reason, match in CHANGE_PLACES:
        members = [register for register in registers
                   if match(register[0], boundary is None or register[2] >= boundary)]
        if not members:
            sys.exit(f"spare_sites: no registers for the {reason}")
        mean_x = sum(register[1] for register in members) / len(members)
        mean_y = sum(register[2] for register in members) / len(members)
        if place([("centre", mean_x, mean_y)], reason, tall=True) is None:
            sys.exit(f"spare_sites: no site for the {reason}")

    # Cells of each cluster, row by row from the anchor
    clusters = []
    for index, cluster in enumerate(sorted(chosen, key=lambda c: (c["anchor"][1].getBBox().yMin(), c["anchor"][0]))):
        x, lower, upper, flop, top = cluster["anchor"]
        cluster_rows = CLUSTER_ROWS
        if cluster["reason"] != "register cover":
            cluster_rows = CLUSTER_ROWS + [CHANGE_ROW]
        cells_out = []
        for kinds, db_row in zip(cluster_rows, (lower, upper, top)):
            cell_x = x
            for kind, master_name in kinds:
                cells_out.append({"kind": kind, "master": master_name, "x": cell_x,
                                  "y": db_row.getBBox().yMin(), "orient": db_row.getOrient()})
                cell_x += db.findMaster(master_name).getWidth()
        worst = max((distance(flop, register) for register in registers
                     if min(distance(other["anchor"][3], register) for other in chosen) == distance(flop, register)),
                    default=0)
        clusters.append({"name": "c%02d" % index, "reason": cluster["reason"],
                         "flop": [flop[0] / units, flop[1] / units], "farthest_register": worst / units,
                         "cells": cells_out})

    worst = max(min(distance(cluster["anchor"][3], register) for cluster in chosen) for register in registers)
    print(f"spare_sites: {len(clusters)} clusters for {len(registers)} registers, lattice offset "
          f"{offset_x} {offset_y} um, farthest register {worst / units:.1f} um from a spare flop")
    with open(args.output, "w") as output:
        json.dump({"reach": args.reach, "ties": TIES, "clusters": clusters}, output, indent=1)


if __name__ == "__main__":
    main()
