"""Spare cell clusters on a placed or final database: openroad -python check_spares.py --database DB"""

import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

KINDS = {
    "flop": "sg13g2_sdfrbpq_1",
    "mux2": "sg13g2_mux2_1",
    "nand2": "sg13g2_nand2_1",
    "inv": "sg13g2_inv_1",
    "a21oi": "sg13g2_a21oi_1",
    "nor2": "sg13g2_nor2_1",
    "xnor2": "sg13g2_xnor2_1",
    "buf": "sg13g2_buf_8",
    "delay": "sg13g2_dlygate4sd3_1",
}
TIE_MASTERS = {"tie_low": "sg13g2_tielo", "tie_high": "sg13g2_tiehi"}
SHARE_MIN = 0.015
SHARE_MAX = 0.03
REACH = 150.0
TIE_LOADS = 8
REGISTER_PREFIX = "sg13g2_sdfrbpq_"
SCAN_BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
CLOCK_GATE = "sg13g2_slgcp_1"
HELD_STATES = ("FIRM", "LOCKED", "FIXED")
SUPPLY = ("POWER", "GROUND")
SPARE_NAME = re.compile(r"^spare_(c\d+)_(\w+?)$")
TIE_KIND = re.compile(r"^(tie_low|tie_high)_\d+$")
LISTED = 10


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print("%-5s %-9s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed.append(name)

    def note(self, name, detail):
        print("%-5s %-9s %s" % ("INFO", name, detail))

    def finish(self):
        if self.failed:
            print("CHECK-SPARES FAIL: %s" % ", ".join(self.failed))
            sys.exit(1)
        print("CHECK-SPARES PASS")
        sys.exit(0)


def fail_now(reason):
    print("CHECK-SPARES FAIL: %s" % reason)
    sys.exit(1)


def centre(inst, units):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def signal_pins(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in SUPPLY and iterm.getMTerm().getIoType() == io_type]


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT"]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "INPUT"]


def pin_name(iterm):
    return "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())


def shown(names):
    names = sorted(names)
    text = ", ".join(names[:LISTED])
    return text + (" and %d more" % (len(names) - LISTED) if len(names) > LISTED else "")


def connections(inst):
    return " ".join("%s%s%s" % (iterm.getMTerm().getName(), "<" if iterm.getMTerm().getIoType() == "INPUT" else ">",
                                iterm.getNet().getName() if iterm.getNet() else "open")
                    for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY)


def is_register(master):
    return master.getName().startswith(REGISTER_PREFIX)


def passes_through(inst, spares):
    """Buffers and inverters carry a clock or a scan bit on; registers, macros and spares end it."""
    master = inst.getMaster()
    if inst.getName() in spares or master.isBlock() or is_register(master):
        return False
    return len(signal_pins(inst, "INPUT")) == 1


def clock_network(block, port, spares):
    """Nets from the clock port through buffers, inverters and clock gates, and the sinks reached.
    A leaf is a net of the tree, driven by one of its cells, with register or macro clock pins on it."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None, None, None
    nets = set()
    leaves = set()
    sinks = {"register": 0, "macro": 0, "other": set()}
    queue = [bterm.getNet()]
    while queue:
        net = queue.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in loads(net):
            inst = iterm.getInst()
            master = inst.getMaster()
            gate = master.getName() == CLOCK_GATE and iterm.getMTerm().getName() == "CLK"
            if inst.getName() in spares:
                continue
            if gate or passes_through(inst, spares):
                queue.extend(output.getNet() for output in signal_pins(inst, "OUTPUT") if output.getNet())
            elif is_register(master) and iterm.getMTerm().getName() == "CLK":
                sinks["register"] += 1
                leaves.add(net.getName())
            elif master.isBlock():
                sinks["macro"] += 1
                leaves.add(net.getName())
            else:
                sinks["other"].add(pin_name(iterm))
    leaves = {name for name in leaves if drivers(block.findNet(name))}
    return nets, leaves, sinks


def scan_network(block, spares):
    """Nets at the registers' SCD and SCE pins and the scan ports, and back through buffers to their sources."""
    queue = []
    for inst in block.getInsts():
        if inst.getName() in spares or not is_register(inst.getMaster()):
            continue
        for pin in ("SCD", "SCE"):
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                queue.append(iterm.getNet())
    for bterm in block.getBTerms():
        if bterm.getName().startswith(("scan_in", "scan_out", "scan_en")) and bterm.getNet() is not None:
            queue.append(bterm.getNet())
    nets = set()
    while queue:
        net = queue.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for driver in drivers(net):
            inst = driver.getInst()
            if passes_through(inst, spares):
                queue.extend(pin.getNet() for pin in signal_pins(inst, "INPUT") if pin.getNet())
    return nets


def scan_enable_network(block, spares):
    """Nets from the scan enable port through buffers."""
    bterm = block.findBTerm("scan_en")
    queue = [bterm.getNet()] if bterm is not None and bterm.getNet() is not None else []
    nets = set()
    while queue:
        net = queue.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in loads(net):
            if is_scan_buffer(iterm.getInst(), spares):
                queue.extend(output.getNet() for output in signal_pins(iterm.getInst(), "OUTPUT") if output.getNet())
    return nets


def is_scan_buffer(inst, spares):
    return inst.getName() not in spares and inst.getMaster().getName().startswith(SCAN_BUFFERS)


def scan_source(net, spares, scan_flops):
    """What drives a scan input, seen back through the buffers of the scan path."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        sources = drivers(net)
        if len(ports) + len(sources) != 1:
            return None, "%d drivers on %s" % (len(ports) + len(sources), net.getName())
        if ports:
            return ports[0], None if ports[0].startswith("scan_in") else "port %s" % ports[0]
        inst = sources[0].getInst()
        if inst.getName() in scan_flops and sources[0].getMTerm().getName() == "Q":
            return pin_name(sources[0]), None
        if not is_scan_buffer(inst, spares):
            return pin_name(sources[0]), "%s is no scan flop" % pin_name(sources[0])
        net = signal_pins(inst, "INPUT")[0].getNet()
    return None, "no source"


def scan_sinks(net, spares, scan_flops):
    """Scan inputs and scan outputs that a net feeds, seen through the buffers of the scan path."""
    found = []
    queue = [net] if net is not None else []
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in loads(net):
            inst = iterm.getInst()
            if inst.getName() in scan_flops and iterm.getMTerm().getName() == "SCD":
                found.append(pin_name(iterm))
            elif is_scan_buffer(inst, spares):
                queue.extend(output.getNet() for output in signal_pins(inst, "OUTPUT") if output.getNet())
    return found


def read_spares(block):
    spares = {}
    ties = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if not match:
            continue
        cluster, kind = match.groups()
        if kind in KINDS:
            spares[inst.getName()] = {"inst": inst, "cluster": cluster, "kind": kind}
        elif TIE_KIND.match(kind):
            ties[inst.getName()] = {"inst": inst, "cluster": cluster, "kind": kind}

    # A spare is in use once any pin is on a net other than its own cluster's tie nets. An output
    # left open and an input left open do not count; the tie check reports the open input.
    tie_nets = {}
    for entry in ties.values():
        for output in signal_pins(entry["inst"], "OUTPUT"):
            if output.getNet() is not None:
                tie_nets.setdefault(entry["cluster"], set()).add(output.getNet().getName())
    for entry in spares.values():
        own = tie_nets.get(entry["cluster"], set())
        entry["used"] = [iterm for iterm in entry["inst"].getITerms() if iterm.getSigType() not in SUPPLY
                         and iterm.getNet() is not None and iterm.getNet().getName() not in own]
    return spares, ties


def tied(net):
    """Supply nets and nets driven by a tie cell, of the spares or of the design."""
    if net.isSpecial() or net.getSigType() in SUPPLY:
        return "supply net %s" % net.getName()
    masters = [driver.getInst().getMaster().getName() for driver in drivers(net)]
    if any(master in TIE_MASTERS.values() for master in masters):
        return "tie net %s" % net.getName()
    return None


def check_used(report, spares):
    faults = []
    used = [name for name, entry in sorted(spares.items()) if entry["used"]]
    for name in used:
        for iterm in signal_pins(spares[name]["inst"], "INPUT"):
            net = iterm.getNet()
            if net is None:
                faults.append("%s unconnected" % pin_name(iterm))
            elif tied(net):
                faults.append("%s on %s" % (pin_name(iterm), tied(net)))
            elif not drivers(net) and not net.getBTerms():
                faults.append("%s on undriven net %s" % (pin_name(iterm), net.getName()))
    report.check("used", not faults,
                 "every input of %d used spares on a driven net of the change, none tied%s"
                 % (len(used), ("; " + "; ".join(faults[:LISTED])) if faults else ""))


def check_used_flops(report, block, spares, leaves, scan_flops):
    flops = [name for name, entry in sorted(spares.items()) if entry["used"] and entry["kind"] == "flop"]
    faults = []
    for name in flops:
        clock = spares[name]["inst"].findITerm("CLK").getNet()
        if clock is None or clock.getName() not in leaves:
            driver = drivers(clock) if clock is not None else []
            faults.append("%s/CLK on %s%s, no clock leaf" % (name, clock.getName() if clock else "nothing",
                                                             " driven by %s" % pin_name(driver[0]) if driver else ""))
    report.check("leaf", not faults,
                 "%d used spare flops clocked from a leaf of the clock tree (%d leaves)%s"
                 % (len(flops), len(leaves), ("; " + "; ".join(faults[:LISTED])) if faults else ""))

    enable = scan_enable_network(block, set(spares))
    faults = []
    links = []
    for name in flops:
        inst = spares[name]["inst"]
        sce = inst.findITerm("SCE").getNet()
        if sce is None or sce.getName() not in enable:
            faults.append("%s/SCE on %s, off the scan enable network" % (name, sce.getName() if sce else "nothing"))
        source, error = scan_source(inst.findITerm("SCD").getNet(), set(spares), scan_flops - {name})
        if error:
            faults.append("%s/SCD from %s" % (name, error))
        following = scan_sinks(inst.findITerm("Q").getNet(), set(spares), scan_flops - {name})
        if len(following) != 1:
            faults.append("%s/Q feeds %d scan inputs%s" % (name, len(following),
                                                          " (%s)" % " ".join(following) if following else ""))
        if not error and len(following) == 1:
            links.append("%s to %s to %s" % (source, name, following[0]))
    report.check("chain", not faults and enable,
                 "%d used spare flops on a chain: SCE on the %d nets from scan_en, SCD from a scan flop or "
                 "scan_in, Q to one scan flop or scan_out, through the buffers of the scan path%s"
                 % (len(flops), len(enable), ("; " + "; ".join(faults[:LISTED])) if faults else
                    ("; " + "; ".join(links)) if links else ""))


def check_clusters(report, spares, ties, clusters, sites):
    faults = []
    for cluster, members in sorted(clusters.items()):
        kinds = {entry["kind"]: entry["inst"].getMaster().getName() for entry in members}
        missing = [kind for kind in KINDS if kind not in kinds]
        wrong = ["%s is %s" % (kind, kinds[kind]) for kind in KINDS if kind in kinds and kinds[kind] != KINDS[kind]]
        if missing:
            faults.append("%s lacks %s" % (cluster, " ".join(missing)))
        faults.extend("%s %s" % (cluster, text) for text in wrong)
    for name, entry in ties.items():
        master = entry["inst"].getMaster().getName()
        expected = TIE_MASTERS[TIE_KIND.match(entry["kind"]).group(1)]
        if master != expected:
            faults.append("%s is %s" % (name, master))

    # Cluster names are numbered from c00 without gaps, so a lost cluster shows.
    numbers = sorted(int(name[1:]) for name in clusters)
    gaps = sorted(set(range(max(numbers, default=-1) + 1)) - set(numbers))
    if gaps:
        faults.append("numbering has gaps at %s" % " ".join("c%02d" % number for number in gaps))

    # Clusters and cells against the placement plan
    if sites is not None:
        present = {**{name: entry["inst"] for name, entry in spares.items()},
                   **{name: entry["inst"] for name, entry in ties.items()}}
        planned = set()
        moved = []
        for cluster in sites["clusters"]:
            if cluster["name"] not in clusters:
                faults.append("%s of the plan (%s) is missing" % (cluster["name"], cluster["reason"]))
            for cell in cluster["cells"]:
                name = "spare_%s_%s" % (cluster["name"], cell["kind"])
                planned.add(name)
                inst = present.get(name)
                if inst is None:
                    if cluster["name"] in clusters:
                        faults.append("%s of the plan is missing" % name)
                    continue
                if tuple(inst.getLocation()) != (cell["x"], cell["y"]) or inst.getOrient() != cell["orient"]:
                    moved.append(name)
        extra = sorted(set(present) - planned)
        if moved:
            faults.append("%d cells off their planned site: %s" % (len(moved), shown(moved)))
        if extra:
            faults.append("%d cells not in the plan: %s" % (len(extra), shown(extra)))
        plan_text = ", %d in the plan" % len(sites["clusters"])
    else:
        plan_text = ", no plan given"
    report.check("clusters", not faults and clusters,
                 "%d clusters%s, each with %s%s" % (len(clusters), plan_text, " ".join(KINDS),
                                                    ("; " + "; ".join(faults[:LISTED])) if faults else ""))


def check_ties(report, spares, ties, sites):
    planned = {}
    if sites is not None:
        for tie, held in sites["ties"].items():
            planned.update({(kind, pin): tie for kind, pin in held})
    faults = []
    for name, entry in sorted(spares.items()):
        if entry["used"]:
            continue
        for iterm in signal_pins(entry["inst"], "INPUT"):
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if net is None:
                faults.append("%s/%s unconnected" % (name, pin))
                continue
            if net.isSpecial() or net.getSigType() in SUPPLY:
                faults.append("%s/%s on supply net %s" % (name, pin, net.getName()))
                continue
            sources = [pin_name(driver) for driver in drivers(net)] + [bterm.getName() for bterm in net.getBTerms()]
            owner = drivers(net)[0].getInst().getName() if len(sources) == 1 and drivers(net) else None
            if owner not in ties or ties[owner]["cluster"] != entry["cluster"]:
                faults.append("%s/%s on %s driven by %s" % (name, pin, net.getName(), " ".join(sources) or "nothing"))
            elif planned and planned.get((entry["kind"], pin)) != ties[owner]["kind"]:
                faults.append("%s/%s held by %s, planned %s" % (name, pin, owner, planned.get((entry["kind"], pin))))

    # Tie fanout, and no load outside the tie's own cluster
    worst = 0
    for name, entry in sorted(ties.items()):
        output = signal_pins(entry["inst"], "OUTPUT")
        net = output[0].getNet() if output else None
        if net is None:
            continue
        held = loads(net)
        worst = max(worst, len(held))
        if len(held) > TIE_LOADS:
            faults.append("%s drives %d inputs" % (name, len(held)))
        strangers = [pin_name(iterm) for iterm in held
                     if spares.get(iterm.getInst().getName(), {}).get("cluster") != entry["cluster"]]
        if strangers or net.getBTerms() or net.isSpecial() or net.getSigType() in SUPPLY:
            faults.append("%s net %s also reaches %s" % (name, net.getName(),
                                                         " ".join(strangers + [b.getName() for b in net.getBTerms()])
                                                         or "the supply"))
    report.check("ties", not faults,
                 "every input of %d free spares held by a tie of its own cluster, at most %d inputs a tie "
                 "(largest %d)%s" % (sum(1 for entry in spares.values() if not entry["used"]), TIE_LOADS, worst,
                                     ("; " + "; ".join(faults[:LISTED])) if faults else ""))


def check_scan_and_clock(report, block, spares, ties, port):
    scan = scan_network(block, set(spares))
    faults = []
    for name, entry in sorted(spares.items()):
        # A used spare may read a register whose output also feeds the next scan input, so only its
        # outputs are held to the scan rule. A used flop belongs on a chain, which the chain check follows.
        if entry["used"] and entry["kind"] == "flop":
            continue
        pins = signal_pins(entry["inst"], "OUTPUT") if entry["used"] else entry["inst"].getITerms()
        for iterm in pins:
            net = iterm.getNet()
            if net is not None and iterm.getSigType() not in SUPPLY and net.getName() in scan:
                faults.append("%s on scan net %s" % (pin_name(iterm), net.getName()))
    report.check("scan", not faults and scan,
                 "no spare pin on the %d scan nets (scan ports, SCD and SCE of the registers, back through "
                 "buffers)%s" % (len(scan), ("; " + "; ".join(faults[:LISTED])) if faults else ""))

    nets, leaves, sinks = clock_network(block, port, set(spares))
    if nets is None:
        report.check("clock", False, "no clock port %s or no net on it" % port)
        return set()
    # Registers clocked from outside the traced network mean the trace missed a cell type.
    stray = []
    for inst in block.getInsts():
        if inst.getName() in spares or not is_register(inst.getMaster()):
            continue
        clock_pin = inst.findITerm("CLK")
        if clock_pin is None or clock_pin.getNet() is None or clock_pin.getNet().getName() not in nets:
            stray.append(inst.getName())
    faults = ["registers clocked outside the traced network: %s" % shown(stray)] if stray else []
    for name, entry in sorted({**spares, **ties}.items()):
        for iterm in entry["inst"].getITerms():
            net = iterm.getNet()
            if entry.get("used") and entry["kind"] == "flop" and iterm.getMTerm().getName() == "CLK":
                continue
            if net is not None and iterm.getSigType() not in SUPPLY and net.getName() in nets:
                faults.append("%s on clock net %s" % (pin_name(iterm), net.getName()))
    report.check("clock", not faults,
                 "no spare or tie pin on the %d clock nets from %s but the clock pins of used spare flops "
                 "(%d register and %d macro clock pins%s)%s"
                 % (len(nets), port, sinks["register"], sinks["macro"],
                    ", also %s" % shown(sinks["other"]) if sinks["other"] else "",
                    ("; " + "; ".join(faults[:LISTED])) if faults else ""))
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--sites", help="the placement plan, spare_sites.json")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--reach", type=float, default=REACH)
    args = parser.parse_args()

    if not os.path.isfile(args.database) or os.path.getsize(args.database) == 0:
        fail_now("database %s is missing or empty" % args.database)
    sites = None
    if args.sites:
        try:
            with open(args.sites) as handle:
                sites = json.load(handle)
        except (OSError, ValueError) as error:
            fail_now("placement plan %s unreadable (%s)" % (args.sites, error))
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(args.database)
    except Exception as error:
        fail_now("database %s unreadable (%s)" % (args.database, error))
    block = design.getBlock()
    if block is None:
        fail_now("database %s holds no block" % args.database)
    units = block.getDbUnitsPerMicron()

    spares, ties = read_spares(block)
    registers = [inst for inst in block.getInsts() if is_register(inst.getMaster()) and inst.getName() not in spares]
    if not spares:
        fail_now("no spare cells in %s" % args.database)
    if not registers:
        fail_now("no registers in %s" % args.database)
    clusters = {}
    for entry in spares.values():
        clusters.setdefault(entry["cluster"], []).append(entry)
    print("database %s" % args.database)

    # Spares by kind
    print()
    print("%-6s %-22s %6s %5s" % ("kind", "master", "spares", "used"))
    for kind, master in KINDS.items():
        members = [entry for entry in spares.values() if entry["kind"] == kind]
        print("%-6s %-22s %6d %5d" % (kind, master, len(members), sum(1 for entry in members if entry["used"])))
    print("%-6s %-22s %6d %5s" % ("ties", "sg13g2_tielo, tiehi", len(ties), "-"))

    # Nearest cluster with a free spare flop for every register, used spare flops included
    used_flops = [entry["inst"] for entry in spares.values() if entry["kind"] == "flop" and entry["used"]]
    free_flops = {entry["cluster"]: centre(entry["inst"], units) for entry in spares.values()
                  if entry["kind"] == "flop" and not entry["used"]}
    served = {cluster: [] for cluster in clusters}
    distances = []
    for inst in registers + used_flops:
        x, y = centre(inst, units)
        if free_flops:
            distance, cluster = min((abs(x - fx) + abs(y - fy), cluster) for cluster, (fx, fy) in free_flops.items())
            served[cluster].append(distance)
            distances.append((distance, inst.getName(), cluster))

    # Spares by cluster
    reasons = {cluster["name"]: cluster["reason"] for cluster in sites["clusters"]} if sites else {}
    print()
    print("%-7s %8s %8s %-5s %9s %8s  %-20s %s" % ("cluster", "flop x", "flop y", "kinds", "registers", "farthest",
                                                 "reason", "used spares"))
    for cluster, members in sorted(clusters.items()):
        flop = [entry for entry in members if entry["kind"] == "flop"]
        x, y = centre(flop[0]["inst"], units) if flop else (float("nan"), float("nan"))
        used = ["%s (%s)" % (entry["kind"], connections(entry["inst"])) for entry in members if entry["used"]]
        print("%-7s %8.1f %8.1f %d/%-3d %9d %8.1f  %-20s %s"
              % (cluster, x, y, len({entry["kind"] for entry in members}), len(KINDS), len(served[cluster]),
                 max(served[cluster], default=0.0), reasons.get(cluster, "-"), ", ".join(used) or "-"))

    # Used spares and their nets
    used = [(name, entry) for name, entry in sorted(spares.items()) if entry["used"]]
    print()
    print("used spares: %d" % len(used))
    for name, entry in used:
        pins = {io: " ".join("%s%s%s" % (iterm.getMTerm().getName(), arrow, iterm.getNet().getName() if iterm.getNet() else "open")
                             for iterm in signal_pins(entry["inst"], io)) for io, arrow in (("INPUT", "<"), ("OUTPUT", ">"))}
        print("  %-16s %-22s inputs %s  outputs %s" % (name, entry["inst"].getMaster().getName(),
                                                      pins["INPUT"], pins["OUTPUT"]))

    # Registers out of reach of a free spare flop
    beyond = sorted((entry for entry in distances if entry[0] > args.reach), reverse=True)
    print()
    print("registers beyond %.0f um of a free spare flop: %d" % (args.reach, len(beyond)))
    for distance, name, cluster in beyond:
        print("  %-48s %7.1f um to %s" % (name, distance, cluster))
    print()

    report = Report()
    check_clusters(report, spares, ties, clusters, sites)

    standard = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if "decap" in master.getName() or master.getName() in TIE_MASTERS.values():
            continue
        standard += 1
    share = len(spares) / standard
    report.check("share", SHARE_MIN <= share <= SHARE_MAX,
                 "%d spares in %d standard cells, %.2f%% (%.1f%% to %.1f%%; fill, tap, decap and tie cells not counted)"
                 % (len(spares), standard, 100 * share, 100 * SHARE_MIN, 100 * SHARE_MAX))

    # The reach is a rule of the base. Once spares are used it is a figure for the next change.
    if distances:
        worst = max(distances)
        mean = sum(distance for distance, _, _ in distances) / len(distances)
        text = ("%d registers to the nearest free spare flop: max %.1f um (%s, %s), mean %.1f um, %d beyond %.0f um"
                % (len(distances), worst[0], worst[1], worst[2], mean, len(beyond), args.reach))
        if used:
            report.note("distance", text + ", not a rule once spares are used")
        else:
            report.check("distance", worst[0] <= args.reach, text)
    else:
        report.check("distance", False, "no free spare flop for %d registers" % len(registers + used_flops))

    check_ties(report, spares, ties, sites)
    leaves = check_scan_and_clock(report, block, spares, ties, args.clock_port)
    check_used(report, spares)
    scan_flops = {inst.getName() for inst in registers + used_flops}
    check_used_flops(report, block, spares, leaves, scan_flops)

    loose = []
    for name, entry in sorted({**spares, **ties}.items()):
        inst = entry["inst"]
        if not inst.isDoNotTouch() or inst.getPlacementStatus() not in HELD_STATES:
            loose.append("%s (%s%s)" % (name, inst.getPlacementStatus(), "" if inst.isDoNotTouch() else ", touchable"))
    report.check("fixed", not loose,
                 "%d spare and tie cells dont_touch and %s%s" % (len(spares) + len(ties), " or ".join(HELD_STATES),
                                                                  ("; not: " + shown(loose)) if loose else ""))

    # Supply pins on the supply net of their kind
    unpowered = []
    for name, entry in sorted({**spares, **ties}.items()):
        for iterm in entry["inst"].getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in SUPPLY:
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    unpowered.append("%s/%s" % (name, iterm.getMTerm().getName()))
    report.check("supply", not unpowered,
                 "every supply pin of the %d spare and tie cells on a supply net of its kind%s"
                 % (len(spares) + len(ties), ("; not: " + shown(unpowered)) if unpowered else ""))
    report.finish()


if __name__ == "__main__":
    main()
