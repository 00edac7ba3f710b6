"""Netlist and scan chain lengths of a database: openroad -python scan_netlist.py --database DB --netlist V --chains TXT"""

import argparse
import re
import sys

from openroad import Design, Tech

CHAIN_COUNT = 8
LISTED = 10
SPARE_NAME = re.compile(r"^spare_(c\d+)_(\w+?)$")
TIE_KIND = re.compile(r"^tie_(low|high)_\d+$")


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


def free_spares(block):
    """Spare cells that no change has used: every pin on a tie net of the cluster, or an output left open."""
    ties = {}
    spares = []
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if not match:
            continue
        if TIE_KIND.match(match.group(2)):
            ties.setdefault(match.group(1), set()).update(
                iterm.getNet().getName() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet())
        else:
            spares.append((inst, match.group(1)))
    free = set()
    for inst, cluster in spares:
        pins = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        if all(iterm.getNet() is None or iterm.getNet().getName() in ties.get(cluster, set()) for iterm in pins):
            free.add(inst.getName())
    return free


def trace(block, chain):
    """Scan flops from scan_in[chain] to scan_out[chain], or an error."""
    port = block.findBTerm("scan_in[%d]" % chain)
    if port is None or port.getNet() is None:
        return [], "scan_in[%d] has no net" % chain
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
    on_chains = set()
    for chain in range(CHAIN_COUNT):
        flops, error = trace(block, chain)
        on_chains.update(flop.getName() for flop in flops)
        if error:
            failures += 1
            print("chain %d: %d flops, broken, %s" % (chain, len(flops), error))
            continue
        if not flops:
            failures += 1
            print("chain %d: 0 flops, scan_in[%d] straight to scan_out[%d]" % (chain, chain, chain))
            continue
        print("chain %d: %d flops, %s to %s" % (chain, len(flops), flops[0].getName(), flops[-1].getName()))
        lines.append("%d %d\n" % (chain, len(flops)))

    # A free spare flop stays off the chains. A spare flop that a change has put to use is a scan flop.
    free = free_spares(block)
    registers = [inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    scan_flops = [name for name in registers if name not in free]
    used = [name for name in scan_flops if name.startswith("spare_")]
    print("scan flops: %d, %d of them on chains, %d used spare flops%s; free spare flops: %d, not counted"
          % (len(scan_flops), len(on_chains), len(used), " (%s)" % " ".join(sorted(used)) if used else "",
             sum(1 for name in registers if name in free)))
    off = sorted(set(scan_flops) - on_chains)
    if off:
        failures += 1
        print("scan flops off the chains: %d, %s%s" % (len(off), " ".join(off[:LISTED]),
                                                      " and %d more" % (len(off) - LISTED) if len(off) > LISTED else ""))
    stray = sorted(on_chains - set(scan_flops))
    if stray:
        failures += 1
        print("free spare flops on a chain: %s" % " ".join(stray))

    design.evalTclString("write_verilog %s" % args.netlist)
    print("wrote %s" % args.netlist)
    with open(args.chains, "w") as handle:
        handle.writelines(lines)
    if failures:
        print("SCAN-SHIFT FAIL: the chains do not hold every scan flop")
        sys.exit(1)


if __name__ == "__main__":
    main()
