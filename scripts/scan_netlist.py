"""Netlist and scan chain lengths of a database: openroad -python scan_netlist.py --database DB --netlist V --chains TXT"""

import argparse
import sys

from openroad import Design, Tech

CHAIN_COUNT = 8


def is_buffer(inst):
    # Repair puts buffers and delay cells on chain nets; neither changes the shift.
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def sinks(net):
    """Input pins and ports fed by a net, seen through buffers."""
    pins, ports = [], []
    pending, visited = [net], set()
    while pending:
        current = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
                pending += outputs
            else:
                pins.append(iterm)
    return pins, ports


def trace(block, chain):
    """Scan flops from scan_in[chain] to scan_out[chain], or an error."""
    port = block.findBTerm("scan_in[%d]" % chain)
    if port is None or port.getNet() is None:
        return None, "scan_in[%d] has no net" % chain
    net = port.getNet()
    flops = []
    seen = set()
    while True:
        pins, ports = sinks(net)
        if "scan_out[%d]" % chain in ports:
            return flops, None
        following = [pin.getInst() for pin in pins if pin.getMTerm().getName() == "SCD"]
        if len(following) != 1:
            return flops, "%d scan inputs after flop %d" % (len(following), len(flops))
        flop = following[0]
        if flop.getName() in seen:
            return flops, "loop at %s" % flop.getName()
        seen.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("Q").getNet()
        if net is None:
            return flops, "%s drives nothing" % flop.getName()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    print("read %s" % args.database)

    failures = 0
    lines = []
    on_chains = 0
    for chain in range(CHAIN_COUNT):
        flops, error = trace(block, chain)
        if error:
            failures += 1
            print("chain %d: broken, %s" % (chain, error))
            continue
        on_chains += len(flops)
        print("chain %d: %d flops, %s to %s" % (chain, len(flops), flops[0].getName(), flops[-1].getName()))
        lines.append("%d %d\n" % (chain, len(flops)))

    # A free spare flop stays off the chains, its clock pin held by its cluster's tie cell.
    # A spare flop that a change has put to use counts as a scan flop.
    def free_spare(inst):
        clock = inst.findITerm("CLK").getNet() if inst.findITerm("CLK") is not None else None
        return (inst.getName().startswith("spare_") and clock is not None
                and clock.getName().startswith(inst.getName().rsplit("_", 1)[0] + "_low_"))

    spares = sum(1 for inst in block.getInsts() if inst.findITerm("SCD") is not None and free_spare(inst))
    scan_flops = sum(1 for inst in block.getInsts() if inst.findITerm("SCD") is not None and not free_spare(inst))
    print("scan flops: %d, %d of them on chains; free spare flops: %d, not counted" % (scan_flops, on_chains, spares))
    if on_chains != scan_flops:
        failures += 1

    design.evalTclString("write_verilog %s" % args.netlist)
    print("wrote %s" % args.netlist)
    with open(args.chains, "w") as handle:
        handle.writelines(lines)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
