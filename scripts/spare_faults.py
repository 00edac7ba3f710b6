"""Copy of a database with one spare cell fault, to see check_spares.py fail:
openroad -python spare_faults.py --database DB --fault FAULT --output DB"""

import argparse
import sys

import odb
from openroad import Design, Tech

FAULTS = ["supply", "level", "cluster", "clock", "scan", "loose", "tied", "reset", "chain", "leaf"]
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")


def spare(block, cluster, kind):
    inst = block.findInst("spare_%s_%s" % (cluster, kind))
    if inst is None:
        sys.exit("spare_faults: no spare_%s_%s" % (cluster, kind))
    return inst


def driver(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getInst() if outputs else None


def nearest_register(block, inst, reset=False):
    x, y = inst.getLocation()
    registers = [other for other in block.getInsts() if other.getMaster().getName().startswith("sg13g2_sdfrbpq_")
                 and not other.getName().startswith("spare_") and other.findITerm("SCD").getNet() is not None]
    if reset:
        registers = [other for other in registers if driver(other.findITerm("RESET_B").getNet()) is not None
                     and driver(other.findITerm("RESET_B").getNet()).getMaster().getName() not in TIE_MASTERS]
    return min(registers, key=lambda other: abs(other.getLocation()[0] - x) + abs(other.getLocation()[1] - y))


def link(block, flop, register, pins=("CLK", "D", "RESET_B", "SCE")):
    """Spare flop as a copy of a register, put on the register's chain just ahead of it."""
    for pin in pins:
        move(flop.findITerm(pin), register.findITerm(pin).getNet())
    scan_input = register.findITerm("SCD")
    move(flop.findITerm("SCD"), scan_input.getNet())
    linked = odb.dbNet.create(block, "spare_fault_link")
    move(flop.findITerm("Q"), linked)
    return scan_input, linked


def move(iterm, net):
    """Reconnect one pin, lifting dont_touch on its cell and nets for the edit alone."""
    held = [item for item in (iterm.getInst(), iterm.getNet(), net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    for item in held:
        item.setDoNotTouch(True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--fault", required=True, choices=FAULTS)
    parser.add_argument("--cluster", default="c05")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    cluster = args.cluster

    # One gate input strapped to ground instead of its tie
    if args.fault == "supply":
        ground = [net for net in block.getNets() if net.isSpecial() and net.getSigType() == "GROUND"]
        if not ground:
            sys.exit("spare_faults: no ground net")
        move(spare(block, cluster, "nor2").findITerm("A"), ground[0])
        change = "spare_%s_nor2/A moved to %s" % (cluster, ground[0].getName())

    # One NAND input held low by the other low tie, which has room for it
    elif args.fault == "level":
        low = block.findNet("spare_%s_low_1" % cluster)
        if low is None:
            sys.exit("spare_faults: no net spare_%s_low_1" % cluster)
        move(spare(block, cluster, "nand2").findITerm("B"), low)
        change = "spare_%s_nand2/B moved to %s" % (cluster, low.getName())

    # Whole cluster gone, with its tie nets
    elif args.fault == "cluster":
        names = [inst.getName() for inst in block.getInsts() if inst.getName().startswith("spare_%s_" % cluster)]
        if not names:
            sys.exit("spare_faults: no cluster %s" % cluster)
        for name in names:
            block.findInst(name).setDoNotTouch(False)
        for net in list(block.getNets()):
            if net.getName().startswith("spare_%s_" % cluster):
                net.setDoNotTouch(False)
                odb.dbNet.destroy(net)
        for name in names:
            odb.dbInst.destroy(block.findInst(name))
        change = "cluster %s removed (%d cells)" % (cluster, len(names))

    # Spare flop clocked from the leaf net of the nearest register
    elif args.fault == "clock":
        flop = spare(block, cluster, "flop")
        nearest = nearest_register(block, flop)
        clock = nearest.findITerm("CLK").getNet()
        move(flop.findITerm("CLK"), clock)
        change = "spare_%s_flop/CLK moved to %s, the clock of %s" % (cluster, clock.getName(), nearest.getName())

    # Spare buffer put in front of a register's scan input
    elif args.fault == "scan":
        buffer = spare(block, cluster, "buf")
        nearest = nearest_register(block, buffer)
        scan_input = nearest.findITerm("SCD")
        chain = scan_input.getNet()
        inserted = odb.dbNet.create(block, "spare_fault_scan")
        move(scan_input, inserted)
        move(buffer.findITerm("X"), inserted)
        move(buffer.findITerm("A"), chain)
        change = "spare_%s_buf put between %s and %s/SCD" % (cluster, chain.getName(), nearest.getName())

    # Inverter released to the placer and repair
    elif args.fault == "loose":
        inst = spare(block, cluster, "inv")
        inst.setDoNotTouch(False)
        inst.setPlacementStatus("PLACED")
        change = "spare_%s_inv no longer dont_touch, PLACED" % cluster

    # Gate in use with one input left on its tie
    elif args.fault == "tied":
        gate = spare(block, cluster, "nand2")
        nearest = nearest_register(block, gate)
        source = nearest.findITerm("Q").getNet()
        move(gate.findITerm("A"), source)
        move(gate.findITerm("Y"), odb.dbNet.create(block, "spare_fault_tied"))
        change = "spare_%s_nand2/A moved to %s, Y to a new net, B left on its tie" % (cluster, source.getName())

    # Flop linked into a chain with its reset left on the tie
    elif args.fault == "reset":
        flop = spare(block, cluster, "flop")
        nearest = nearest_register(block, flop, reset=True)
        scan_input, linked = link(block, flop, nearest, ("CLK", "D", "SCE"))
        move(scan_input, linked)
        change = "spare_%s_flop linked ahead of %s, RESET_B left on its tie" % (cluster, nearest.getName())

    # Flop wired as a copy of a register, but the chain goes past it
    elif args.fault == "chain":
        flop = spare(block, cluster, "flop")
        nearest = nearest_register(block, flop, reset=True)
        scan_input, linked = link(block, flop, nearest)
        change = "spare_%s_flop copies %s and taps its scan input, Q feeds no scan input" % (cluster, nearest.getName())

    # Flop linked into a chain but clocked from a net above the leaves
    elif args.fault == "leaf":
        flop = spare(block, cluster, "flop")
        nearest = nearest_register(block, flop, reset=True)
        scan_input, linked = link(block, flop, nearest)
        move(scan_input, linked)
        clock = nearest.findITerm("CLK").getNet()
        while driver(clock) is not None:
            cell = driver(clock)
            clock = (cell.findITerm("CLK") or cell.findITerm("A")).getNet()
            sinks = [iterm for iterm in clock.getITerms() if iterm.isInputSignal() and (
                iterm.getInst().getMaster().isBlock() or (iterm.getMTerm().getName() == "CLK" and
                                                          iterm.getInst().getMaster().getName().startswith("sg13g2_sdfrbpq_")))]
            if not sinks:
                break
        move(flop.findITerm("CLK"), clock)
        change = "spare_%s_flop linked ahead of %s, CLK on %s above its leaf" % (cluster, nearest.getName(),
                                                                                  clock.getName())

    design.writeDb(args.output)
    print("spare_faults: %s, written to %s" % (change, args.output))


if __name__ == "__main__":
    main()
