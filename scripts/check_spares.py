"""Spare cell clusters on a placed or final database: openroad -python check_spares.py --database DB"""

import argparse
import json
import os
import re
import sys

import odb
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
CHANGE_KINDS = {"flop_b": "sg13g2_sdfrbpq_1", "mux2_b": "sg13g2_mux2_1", "buf_b": "sg13g2_buf_8"}
EXTRA_KINDS = {"diode": "sg13g2_antennanp", "const_high": "sg13g2_tiehi", "const_low": "sg13g2_tielo"}
TIES = {"tie_low_0": "sg13g2_tielo", "tie_high_0": "sg13g2_tiehi", "tie_low_1": "sg13g2_tielo"}
CHANGE_TIES = {"tie_low_2": "sg13g2_tielo"}
FLOP_KINDS = ("flop", "flop_b")
COVER = "register cover"
TIE_MASTERS = {"tie_low": "sg13g2_tielo", "tie_high": "sg13g2_tiehi"}
DIODE_TYPE = "CORE_ANTENNACELL"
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
PIN_LINES = 25
BIN = 4.0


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
    extras = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if not match:
            continue
        cluster, kind = match.groups()
        entry = {"inst": inst, "cluster": cluster, "kind": kind}
        if TIE_KIND.match(kind):
            ties[inst.getName()] = entry
        elif kind in EXTRA_KINDS:
            extras[inst.getName()] = entry
        else:
            spares[inst.getName()] = entry

    # A spare is in use once any pin is on a net other than its own cluster's tie nets. An output
    # left open and an input left open do not count; the tie check reports the open input.
    tie_nets = cluster_tie_nets(ties)
    for entry in spares.values():
        own = tie_nets.get(entry["cluster"], set())
        entry["used"] = [iterm for iterm in entry["inst"].getITerms() if iterm.getSigType() not in SUPPLY
                         and iterm.getNet() is not None and iterm.getNet().getName() not in own]

    # The diode and the constant cells are free while their one signal pin is open.
    for entry in extras.values():
        entry["used"] = [iterm for iterm in entry["inst"].getITerms()
                         if iterm.getSigType() not in SUPPLY and iterm.getNet() is not None]
    return spares, ties, extras


def cluster_tie_nets(ties):
    tie_nets = {}
    for entry in ties.values():
        for output in signal_pins(entry["inst"], "OUTPUT"):
            if output.getNet() is not None:
                tie_nets.setdefault(entry["cluster"], set()).add(output.getNet().getName())
    return tie_nets


def tied(net):
    """Supply nets and nets driven by a tie cell, of the spares or of the design."""
    if net.isSpecial() or net.getSigType() in SUPPLY:
        return "supply net %s" % net.getName()
    masters = [driver.getInst().getMaster().getName() for driver in drivers(net)]
    if any(master in TIE_MASTERS.values() for master in masters):
        return "tie net %s" % net.getName()
    return None


def constant_net(net, extras):
    """Nets driven by a constant cell of the spares, which a change may use as a logic level."""
    return any(driver.getInst().getName() in extras for driver in drivers(net))


def check_used(report, spares, extras):
    faults = []
    used = [name for name, entry in sorted(spares.items()) if entry["used"]]
    for name in used:
        for iterm in signal_pins(spares[name]["inst"], "INPUT"):
            net = iterm.getNet()
            if net is None:
                faults.append("%s unconnected" % pin_name(iterm))
            elif tied(net) and not constant_net(net, extras):
                faults.append("%s on %s" % (pin_name(iterm), tied(net)))
            elif not drivers(net) and not net.getBTerms():
                faults.append("%s on undriven net %s" % (pin_name(iterm), net.getName()))
    report.check("used", not faults,
                 "every input of %d used spares on a driven net of the change, none tied but to a constant "
                 "cell of the spares%s" % (len(used), ("; " + "; ".join(faults[:LISTED])) if faults else ""))


def check_used_flops(report, block, spares, leaves, scan_flops):
    flops = [name for name, entry in sorted(spares.items()) if entry["used"] and entry["kind"] in FLOP_KINDS]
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


def required_kinds(reason):
    kinds = {**KINDS, **EXTRA_KINDS, **TIES}
    if reason != COVER:
        kinds.update({**CHANGE_KINDS, **CHANGE_TIES})
    return kinds


def check_clusters(report, spares, ties, extras, sites):
    faults = []
    present = {**spares, **ties, **extras}
    content = {}
    for entry in present.values():
        content.setdefault(entry["cluster"], {})[entry["kind"]] = entry["inst"]

    # Kinds and masters of each cluster, as the plan lists them or else the minimum set
    if sites is not None:
        expected = {cluster["name"]: {cell["kind"]: cell["master"] for cell in cluster["cells"]}
                    for cluster in sites["clusters"]}
        reasons = {cluster["name"]: cluster["reason"] for cluster in sites["clusters"]}
    else:
        reasons = {cluster: COVER if not set(CHANGE_KINDS) & set(kinds) else "change"
                   for cluster, kinds in content.items()}
        expected = {cluster: required_kinds(reason) for cluster, reason in reasons.items()}
        unknown = sorted(name for name, entry in present.items() if entry["kind"] not in required_kinds("change"))
        if unknown:
            faults.append("%d cells of no known kind: %s" % (len(unknown), shown(unknown)))
    lacking = {}
    for cluster, kinds in expected.items():
        for kind in required_kinds(reasons[cluster]):
            if kind not in kinds:
                lacking.setdefault(kind, []).append(cluster)
    for kind, names in sorted(lacking.items()):
        faults.append("the plan has no %s in %d of %d clusters (%s)" % (kind, len(names), len(expected), shown(names)))

    missing = {}
    for cluster, kinds in sorted(expected.items()):
        if cluster not in content:
            faults.append("%s of the plan (%s) is missing" % (cluster, reasons[cluster]))
            continue
        for kind, master in kinds.items():
            inst = content[cluster].get(kind)
            if inst is None:
                missing.setdefault(kind, []).append(cluster)
            elif inst.getMaster().getName() != master:
                faults.append("%s is %s, planned %s" % (inst.getName(), inst.getMaster().getName(), master))
    for kind, names in sorted(missing.items()):
        faults.append("%s missing in %d of %d clusters (%s)" % (kind, len(names), len(expected), shown(names)))
    for name, entry in ties.items():
        master = entry["inst"].getMaster().getName()
        expected_master = TIE_MASTERS[TIE_KIND.match(entry["kind"]).group(1)]
        if master != expected_master:
            faults.append("%s is %s" % (name, master))

    # Cluster names are numbered from c00 without gaps, so a lost cluster shows.
    numbers = sorted(int(name[1:]) for name in content)
    gaps = sorted(set(range(max(numbers, default=-1) + 1)) - set(numbers))
    if gaps:
        faults.append("numbering has gaps at %s" % " ".join("c%02d" % number for number in gaps))

    # Sites against the placement plan
    if sites is not None:
        planned = set()
        moved = []
        for cluster in sites["clusters"]:
            for cell in cluster["cells"]:
                name = "spare_%s_%s" % (cluster["name"], cell["kind"])
                planned.add(name)
                inst = present[name]["inst"] if name in present else None
                if inst is None:
                    continue
                if tuple(inst.getLocation()) != (cell["x"], cell["y"]) or inst.getOrient() != cell["orient"]:
                    moved.append(name)
        extra = sorted(set(present) - planned)
        if moved:
            faults.append("%d cells off their planned site: %s" % (len(moved), shown(moved)))
        if extra:
            faults.append("%d cells not in the plan: %s" % (len(extra), shown(extra)))
        changes = sum(1 for reason in reasons.values() if reason != COVER)
        plan_text = ", %d in the plan (%d for a likely change)" % (len(sites["clusters"]), changes)
    else:
        plan_text = ", no plan given"
    report.check("clusters", not faults and content,
                 "%d clusters%s, content as planned, at least %s in each and also %s in a change cluster%s"
                 % (len(content), plan_text, " ".join(required_kinds(COVER)), " ".join({**CHANGE_KINDS, **CHANGE_TIES}),
                    ("; " + "; ".join(faults[:LISTED])) if faults else ""))


def extra_states(extras, ties):
    """Free, used, or tied when the pin sits on a tie net of its cluster or a supply net"""
    tie_nets = cluster_tie_nets(ties)
    states = {}
    for entry in extras.values():
        nets = [iterm.getNet() for iterm in entry["used"]]
        if not nets:
            state = "free"
        elif any(net.getName() in tie_nets.get(entry["cluster"], set()) or net.isSpecial() for net in nets):
            state = "tied"
        else:
            state = "used"
        states.setdefault(entry["cluster"], {})[entry["kind"]] = state
    return states


def check_extras(report, states, clusters):
    for check, kinds in (("diodes", ("diode",)), ("constants", ("const_high", "const_low"))):
        faults = []
        counts = []
        for kind in kinds:
            found = [states.get(cluster, {}).get(kind) for cluster in clusters]
            absent = [cluster for cluster in clusters if kind not in states.get(cluster, {})]
            tied = [cluster for cluster in clusters if states.get(cluster, {}).get(kind) == "tied"]
            counts.append("%s in %d of %d clusters, %d free, %d used" % (
                kind, len(clusters) - len(absent), len(clusters), found.count("free"), found.count("used")))
            if absent:
                faults.append("no %s in %d of %d clusters (%s)" % (kind, len(absent), len(clusters), shown(absent)))
            if tied:
                faults.append("%s on a tie or supply net in %s" % (kind, shown(tied)))
        report.check(check, not faults and clusters,
                     "%s; free means the pin is on no net%s"
                     % (", ".join(counts), ("; " + "; ".join(faults)) if faults else ""))


def check_ties(report, spares, ties, sites):
    # A cluster of the plan may list its own ties, else the plan's ties hold for every cluster.
    planned = {}
    if sites is not None:
        for cluster in sites["clusters"]:
            held = planned.setdefault(cluster["name"], {})
            for tie, pins in cluster.get("ties", sites.get("ties", {})).items():
                held.update({(kind, pin): tie for kind, pin in pins})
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
            elif sites is not None:
                planned_tie = planned.get(entry["cluster"], {}).get((entry["kind"], pin), "no tie")
                if planned_tie != ties[owner]["kind"]:
                    faults.append("%s/%s held by %s, planned %s" % (name, pin, owner, planned_tie))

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


def check_scan_and_clock(report, block, spares, ties, extras, port):
    scan = scan_network(block, set(spares))
    faults = []
    for name, entry in sorted(spares.items()):
        # A used spare may read a register whose output also feeds the next scan input, so only its
        # outputs are held to the scan rule. A used flop belongs on a chain, which the chain check follows.
        if entry["used"] and entry["kind"] in FLOP_KINDS:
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
    # A used diode may sit on a clock net for antenna repair.
    free_extras = {name: entry for name, entry in extras.items() if not entry["used"]}
    for name, entry in sorted({**spares, **ties, **free_extras}.items()):
        for iterm in entry["inst"].getITerms():
            net = iterm.getNet()
            if entry.get("used") and entry["kind"] in FLOP_KINDS and iterm.getMTerm().getName() == "CLK":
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


class ShapeBins:
    """Shapes by layer in square bins, kept only in the bins about the spare cells."""

    def __init__(self, size):
        self.size = size
        self.wanted = set()
        self.bins = {}

    def keys(self, x_min, y_min, x_max, y_max):
        return [(column, row) for column in range(x_min // self.size, x_max // self.size + 1)
                for row in range(y_min // self.size, y_max // self.size + 1)]

    def want(self, x_min, y_min, x_max, y_max):
        self.wanted.update(self.keys(x_min, y_min, x_max, y_max))

    def touches(self, x_min, y_min, x_max, y_max):
        return any(key in self.wanted for key in self.keys(x_min, y_min, x_max, y_max))

    def add(self, layer, x_min, y_min, x_max, y_max, owner):
        columns = x_max // self.size - x_min // self.size + 1
        rows = y_max // self.size - y_min // self.size + 1
        if columns * rows > len(self.wanted):
            keys = [(column, row) for column, row in self.wanted
                    if x_min // self.size <= column <= x_max // self.size
                    and y_min // self.size <= row <= y_max // self.size]
        else:
            keys = [key for key in self.keys(x_min, y_min, x_max, y_max) if key in self.wanted]
        shape = (x_min, y_min, x_max, y_max, owner)
        for key in keys:
            self.bins.setdefault(layer, {}).setdefault(key, []).append(shape)

    def other(self, layer, box, space, own):
        """The first owner other than own with a shape closer than space to the box"""
        x_min, y_min, x_max, y_max = box
        bins = self.bins.get(layer, {})
        for key in self.keys(x_min - space, y_min - space, x_max + space, y_max + space):
            for shape_x_min, shape_y_min, shape_x_max, shape_y_max, owner in bins.get(key, ()):
                if owner == own:
                    continue
                dx = max(shape_x_min - x_max, x_min - shape_x_max, 0)
                dy = max(shape_y_min - y_max, y_min - shape_y_max, 0)
                if dx * dx + dy * dy < space * space:
                    return owner
        return None

    def covers(self, layer, box):
        """Whether one shape holds the whole box"""
        x_min, y_min, x_max, y_max = box
        for key in self.keys(x_min, y_min, x_min, y_min):
            for shape in self.bins.get(layer, {}).get(key, ()):
                if shape[0] <= x_min and shape[1] <= y_min and x_max <= shape[2] and y_max <= shape[3]:
                    return True
        return False

    def count(self):
        return len({id(shape) for layer in self.bins.values() for shapes in layer.values() for shape in shapes})


def transformed(transform, box):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def add_via(bins, layers, via, origin, owner):
    x, y = origin
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layers:
            bins.add(layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), owner)


def index_shapes(block, bins, layers):
    """Routed and special wires, pins and cell metal about the spares. Returns the count of routed signal nets."""
    routed = 0
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None and not wire.isGlobalWire():
            shapes = 0
            for shape in wire_shapes(wire):
                shapes += 1
                if shape.isVia():
                    add_via(bins, layers, shape.getTechVia() or shape.getVia(), shape.getViaXY(), name)
                elif shape.getTechLayer().getName() in layers:
                    bins.add(shape.getTechLayer().getName(),
                             shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), name)
            if shapes and not net.isSpecial() and net.getSigType() not in SUPPLY:
                routed += 1
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    add_via(bins, layers, box.getTechVia() or box.getBlockVia(), box.getViaXY(), name)
                elif box.getTechLayer().getName() in layers:
                    bins.add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), name)

    # Pins carry their net's name, an open pin its own; cell obstructions belong to no net.
    for inst in block.getInsts():
        box = inst.getBBox()
        if not bins.touches(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            continue
        for iterm in inst.getITerms():
            owner = iterm.getNet().getName() if iterm.getNet() is not None else "pin " + pin_name(iterm)
            for layer, rect in iterm.getGeometries():
                if layer.getName() in layers:
                    bins.add(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), owner)
        transform = inst.getTransform()
        for obstruction in inst.getMaster().getObstructions():
            layer = obstruction.getTechLayer()
            if layer is not None and layer.getName() in layers:
                bins.add(layer.getName(), *transformed(transform, obstruction), "cell " + inst.getName())
    for bterm in block.getBTerms():
        owner = bterm.getNet().getName() if bterm.getNet() is not None else "port " + bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    bins.add(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), owner)
    return routed


def access_vias(tech, lower, cut, upper):
    """Single-cut default vias from the pin layer, those with the smallest enclosures"""
    vias = []
    for via in tech.getVias():
        if (not via.isDefault() or via.getBottomLayer().getName() != lower
                or via.getTopLayer().getName() != upper):
            continue
        boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for box in via.getBoxes()]
        if sum(1 for box in boxes if box[0] == cut) != 1:
            continue
        size = sum((box[3] - box[1]) * (box[4] - box[2]) for box in boxes if box[0] != cut)
        vias.append((size, via.getName(), boxes))
    smallest = min((size for size, _, _ in vias), default=None)
    return [(name, boxes) for size, name, boxes in vias if size == smallest]


def on_tracks(patterns, low, high):
    positions = []
    for origin, count, step in patterns:
        first = max(0, -((origin - low) // step))
        last = min(count - 1, (high - origin) // step)
        positions.extend(origin + index * step for index in range(first, last + 1))
    return positions


def measure_access(block, spares, extras, ties):
    """Free access points of every signal pin of the spare, diode and constant cells, printed by kind"""
    tech = block.getDataBase().getTech()
    lower = next((layer for layer in tech.getLayers()
                  if layer.getType() == "ROUTING" and layer.getRoutingLevel() == 1), None)
    cut = lower.getUpperLayer() if lower is not None else None
    upper = cut.getUpperLayer() if cut is not None else None
    if upper is None:
        return {"error": "no first cut and routing layer above the pin layer in the tech"}
    layers = {layer.getName(): layer.getSpacing() for layer in (lower, cut, upper)}
    vias = access_vias(tech, lower.getName(), cut.getName(), upper.getName())
    if not vias:
        return {"error": "no single-cut default via from %s to %s" % (lower.getName(), upper.getName())}
    grids = {}
    for layer, axis in ((upper, "x"), (lower, "y")):
        grid = block.findTrackGrid(layer)
        if grid is None:
            return {"error": "no track grid on %s" % layer.getName()}
        grids[axis] = ([grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())] if axis == "x" else
                       [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())])

    # Bins about every spare cell, one micron beyond it, hold the shapes that can touch a via on its pins.
    units = block.getDbUnitsPerMicron()
    bins = ShapeBins(int(BIN * units))
    cells = {**spares, **extras}
    for entry in cells.values():
        box = entry["inst"].getBBox()
        bins.want(box.xMin() - units, box.yMin() - units, box.xMax() + units, box.yMax() + units)
    routed = index_shapes(block, bins, layers)
    result = {"routed": routed, "vias": [name for name, _ in vias], "layers": layers, "shapes": bins.count(),
              "kinds": {}, "blocked": [], "router": 0, "router_pins": 0, "pins": 0}

    # Open pins under a routing obstruction, which blocks no access point, and under other nets' wires
    obstructions = ShapeBins(bins.size)
    obstructions.wanted = bins.wanted
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == upper.getName():
            obstructions.add(upper.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "obstruction")
    open_pins = 0
    covered = 0
    crossed = 0
    for entry in cells.values():
        for iterm in entry["inst"].getITerms():
            if iterm.getSigType() in SUPPLY or iterm.getNet() is not None:
                continue
            rects = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                     for layer, rect in iterm.getGeometries() if layer.getName() == lower.getName()]
            open_pins += 1
            covered += bool(rects) and all(obstructions.covers(upper.getName(), rect) for rect in rects)
            crossed += any(bins.other(upper.getName(), rect, 1, "pin " + pin_name(iterm)) for rect in rects)
    print()
    print("open pins: %d, %d under a %s obstruction, %d with another net's %s over them" % (
        open_pins, covered, upper.getName(), crossed, upper.getName()))
    if not routed:
        return result

    # An access point is a default single-cut Via1, in any of its smallest forms, centred on one of the
    # pin's Metal1 rectangles at a crossing of a Metal2 track (x) with a Metal1 track or the rectangle's
    # middle (y), or at the rectangle's centre. It is free when its cut and both enclosures keep their
    # layer's minimum spacing from every wire, via, pin and cell obstruction of another net or of no
    # net. Routing obstructions do not count. The router's preferred access points of a connected pin
    # are tried first.
    tie_nets = cluster_tie_nets(ties)
    for name, entry in sorted(cells.items()):
        inst = entry["inst"]
        for iterm in inst.getITerms():
            if iterm.getSigType() in SUPPLY:
                continue
            net = iterm.getNet()
            own = net.getName() if net is not None else "pin " + pin_name(iterm)
            if net is None:
                state = "open"
            elif net.getName() in tie_nets.get(entry["cluster"], set()):
                state = "tied"
            else:
                state = "on a net"
            rects = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                     for layer, rect in iterm.getGeometries() if layer.getName() == lower.getName()]
            points = []
            for x_min, y_min, x_max, y_max in rects:
                middle = ((x_min + x_max) // 2, (y_min + y_max) // 2)
                rows = on_tracks(grids["y"], y_min, y_max) + [middle[1]]
                points += [(x, y, False) for x in on_tracks(grids["x"], x_min, x_max) for y in rows]
                points.append((middle[0], middle[1], False))
            # The router keeps an access point as an offset from the cell's origin, already in the
            # cell's orientation, so it is shifted and not transformed.
            preferred = []
            if net is not None:
                origin_x, origin_y = inst.getLocation()
                for access in iterm.getPrefAccessPoints():
                    if access.getLayer() is not None and access.getLayer().getName() == lower.getName():
                        offset_x, offset_y = access.getPoint()
                        preferred.append((origin_x + offset_x, origin_y + offset_y, True))
            result["router_pins"] += 1 if preferred else 0

            tried = 0
            free = None
            near = {}
            for x, y, router in preferred + list(dict.fromkeys(points)):
                for _, boxes in vias:
                    tried += 1
                    hit = None
                    for layer, x_min, y_min, x_max, y_max in boxes:
                        hit = bins.other(layer, (x + x_min, y + y_min, x + x_max, y + y_max), layers[layer], own)
                        if hit is not None:
                            near[(layer, hit)] = near.get((layer, hit), 0) + 1
                            break
                    if hit is None:
                        free = router
                        break
                if free is not None:
                    break
            counts = result["kinds"].setdefault(entry["kind"], [0, 0])
            counts[1] += 1
            result["pins"] += 1
            if free is not None:
                counts[0] += 1
                result["router"] += 1 if free else 0
            else:
                nearest = sorted(near.items(), key=lambda item: -item[1])
                result["blocked"].append((pin_name(iterm), state if state != "on a net" else "on " + net.getName(),
                                          tried, ", ".join("%s %s" % (hit, layer) for (layer, hit), _ in nearest[:3])
                                          + (" and %d more" % (len(nearest) - 3) if len(nearest) > 3 else "")))

    print("access points: %s vias on %s, spacing %s" % (
        " ".join(result["vias"]), lower.getName(),
        ", ".join("%s %.2f um" % (layer, space / units) for layer, space in layers.items())))
    print("pins with no free access point: %d of %d" % (len(result["blocked"]), result["pins"]))
    for pin, state, tried, near in result["blocked"][:PIN_LINES]:
        print("  %-26s %-8s %3d vias tried, near %s" % (pin, state, tried, near or "nothing, no Metal1 shape"))
    if len(result["blocked"]) > PIN_LINES:
        print("  and %d more pins" % (len(result["blocked"]) - PIN_LINES))
    print("free/pins by kind: %s" % ", ".join("%s %d/%d" % (kind, free, total)
                                              for kind, (free, total) in sorted(result["kinds"].items())))
    return result


def check_access(report, access):
    if "error" in access:
        report.check("access", False, access["error"])
        return
    if not access["routed"]:
        report.note("access", "no detailed routes, access not judged")
        return
    blocked = access["blocked"]
    states = {}
    for _, state, _, _ in blocked:
        key = state if state in ("open", "tied") else "on a net of a change"
        states[key] = states.get(key, 0) + 1
    report.check("access", not blocked and access["pins"],
                 "%d of %d signal pins of spare, diode and constant cells with a free access point%s; %d of them "
                 "free at the router's access point (%d pins have one), %d shapes of %d routed nets indexed"
                 % (access["pins"] - len(blocked), access["pins"],
                    " (none: %s)" % ", ".join("%d %s" % (count, state) for state, count in sorted(states.items()))
                    if blocked else "", access["router"], access["router_pins"], access["shapes"], access["routed"]))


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

    spares, ties, extras = read_spares(block)
    registers = [inst for inst in block.getInsts() if is_register(inst.getMaster()) and inst.getName() not in spares]
    if not spares:
        fail_now("no spare cells in %s" % args.database)
    if not registers:
        fail_now("no registers in %s" % args.database)
    clusters = {}
    for entry in {**spares, **extras}.values():
        clusters.setdefault(entry["cluster"], []).append(entry)
    if sites is not None:
        for cluster in sites["clusters"]:
            clusters.setdefault(cluster["name"], [])
    print("database %s" % args.database)

    # Cells by kind
    kinds = {**KINDS, **CHANGE_KINDS, **EXTRA_KINDS}
    for entry in {**spares, **extras}.values():
        kinds.setdefault(entry["kind"], "-")
    print()
    print("%-10s %-22s %6s %5s" % ("kind", "master", "cells", "used"))
    for kind, master in kinds.items():
        members = [entry for entry in {**spares, **extras}.values() if entry["kind"] == kind]
        print("%-10s %-22s %6d %5d" % (kind, master, len(members), sum(1 for entry in members if entry["used"])))
    print("%-10s %-22s %6d %5s" % ("ties", "sg13g2_tielo, tiehi", len(ties), "-"))

    # Nearest cluster with a free spare flop for every register, used spare flops included
    used_flops = [entry["inst"] for entry in spares.values() if entry["kind"] in FLOP_KINDS and entry["used"]]
    free_flops = {}
    for entry in sorted(spares.values(), key=lambda entry: entry["kind"] != "flop"):
        if entry["kind"] in FLOP_KINDS and not entry["used"]:
            free_flops.setdefault(entry["cluster"], centre(entry["inst"], units))
    served = {cluster: [] for cluster in clusters}
    distances = []
    for inst in registers + used_flops:
        x, y = centre(inst, units)
        if free_flops:
            distance, cluster = min((abs(x - fx) + abs(y - fy), cluster) for cluster, (fx, fy) in free_flops.items())
            served[cluster].append(distance)
            distances.append((distance, inst.getName(), cluster))

    # Spares by cluster, with the state of the diode and the constant cells
    reasons = {cluster["name"]: cluster["reason"] for cluster in sites["clusters"]} if sites else {}
    planned = ({cluster["name"]: [cell["kind"] for cell in cluster["cells"]] for cluster in sites["clusters"]}
               if sites else {})
    states = extra_states(extras, ties)
    print()
    print("%-7s %8s %8s %-5s %9s %8s %-5s %-5s %-5s  %-20s %s" % (
        "cluster", "flop x", "flop y", "kinds", "registers", "farthest", "diode", "high", "low", "reason",
        "used cells"))
    for cluster, members in sorted(clusters.items()):
        flop = [entry for entry in members if entry["kind"] == "flop"]
        x, y = centre(flop[0]["inst"], units) if flop else (float("nan"), float("nan"))
        logic = {entry["kind"] for entry in members if entry["kind"] not in EXTRA_KINDS}
        expected = [kind for kind in planned.get(cluster, required_kinds(COVER))
                    if kind in kinds and kind not in EXTRA_KINDS]
        used = ["%s (%s)" % (entry["kind"], connections(entry["inst"])) for entry in members if entry["used"]]
        print("%-7s %8.1f %8.1f %2d/%-2d %9d %8.1f %-5s %-5s %-5s  %-20s %s"
              % (cluster, x, y, len(logic), len(expected), len(served[cluster]), max(served[cluster], default=0.0),
                 *(states.get(cluster, {}).get(kind, "none") for kind in EXTRA_KINDS),
                 reasons.get(cluster, "-"), ", ".join(used) or "-"))

    # Used cells and their nets
    used = [(name, entry) for name, entry in sorted(spares.items()) if entry["used"]]
    used_extras = [(name, entry) for name, entry in sorted(extras.items()) if entry["used"]]
    print()
    print("used spares: %d, used diode and constant cells: %d" % (len(used), len(used_extras)))
    for name, entry in used + used_extras:
        pins = {io: " ".join("%s%s%s" % (iterm.getMTerm().getName(), arrow, iterm.getNet().getName() if iterm.getNet() else "open")
                             for iterm in signal_pins(entry["inst"], io)) for io, arrow in (("INPUT", "<"), ("OUTPUT", ">"))}
        print("  %-22s %-22s inputs %s  outputs %s" % (name, entry["inst"].getMaster().getName(),
                                                      pins["INPUT"] or "-", pins["OUTPUT"] or "-"))

    # Registers out of reach of a free spare flop
    beyond = sorted((entry for entry in distances if entry[0] > args.reach), reverse=True)
    print()
    print("registers beyond %.0f um of a free spare flop: %d" % (args.reach, len(beyond)))
    for distance, name, cluster in beyond:
        print("  %-48s %7.1f um to %s" % (name, distance, cluster))

    access = measure_access(block, spares, extras, ties)
    print()

    report = Report()
    check_clusters(report, spares, ties, extras, sites)
    check_extras(report, states, sorted(clusters))

    # The diode and the constant cells are no logic spares. Tie and diode cells of the design stay
    # out of the count as well.
    standard = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", DIODE_TYPE):
            continue
        if "decap" in master.getName() or master.getName() in TIE_MASTERS.values():
            continue
        standard += 1
    share = len(spares) / standard
    report.check("share", SHARE_MIN <= share <= SHARE_MAX,
                 "%d spares in %d standard cells, %.2f%% (%.1f%% to %.1f%%; fill, tap, decap, tie and diode cells "
                 "not counted)" % (len(spares), standard, 100 * share, 100 * SHARE_MIN, 100 * SHARE_MAX))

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
    leaves = check_scan_and_clock(report, block, spares, ties, extras, args.clock_port)
    check_used(report, spares, extras)
    scan_flops = {inst.getName() for inst in registers + used_flops}
    check_used_flops(report, block, spares, leaves, scan_flops)
    check_access(report, access)

    cells = {**spares, **ties, **extras}
    loose = []
    for name, entry in sorted(cells.items()):
        inst = entry["inst"]
        if not inst.isDoNotTouch() or inst.getPlacementStatus() not in HELD_STATES:
            loose.append("%s (%s%s)" % (name, inst.getPlacementStatus(), "" if inst.isDoNotTouch() else ", touchable"))
    report.check("fixed", not loose,
                 "%d spare, diode, constant and tie cells dont_touch and %s%s"
                 % (len(cells), " or ".join(HELD_STATES), ("; not: " + shown(loose)) if loose else ""))

    # Supply pins on the supply net of their kind
    unpowered = []
    for name, entry in sorted(cells.items()):
        for iterm in entry["inst"].getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in SUPPLY:
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    unpowered.append("%s/%s" % (name, iterm.getMTerm().getName()))
    report.check("supply", not unpowered,
                 "every supply pin of the %d spare, diode, constant and tie cells on a supply net of its kind%s"
                 % (len(cells), ("; not: " + shown(unpowered)) if unpowered else ""))
    report.finish()


if __name__ == "__main__":
    main()
