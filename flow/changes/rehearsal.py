"""Rehearsal patch on the release 2.0 base, written from its final database:
openroad -python rehearsal.py --database DB --output flow/changes/rehearsal.patch

The change keeps the function. Register copies go into the second flops of the five likely
places, gates are cloned by spares of the same function beside them, and a buf_8 carries the
far loads of an ingress header register across the block, with a diode at the far end. The
cells and loads are chosen here by name; the nets come from the database, so the patch follows
the base's net names.
"""

import argparse
import sys

import odb

# Copies: cluster, register, loads to move (farthest from the register first), and whether the
# moved loads hang on the cluster's second buf_8
COPIES = [
    ("c43", "u_ingress.power\\[2\\]$_DFF_PN0_", 3, True),
    ("c09", "u_egress.frame_slot\\[9\\]$_DFFE_PN0P_", 3, True),
    ("c44", "u_mask_unit.frame_count\\[1\\]$_DFFE_PN0P_", 2, False),
    ("c45", "u_mask_unit.frame_count\\[19\\]$_DFFE_PN0P_", 2, True),
    ("c67", "u_pyramid.g_pairs.pair_s2\\[19\\]$_DFFE_PN0P_", 2, True),
]

# Clones of the same function: cluster, spare kind, original, loads to move (nearest to the spare)
CLONES = [
    ("c43", "inv", "_19477_", 2),
    ("c44", "inv", "_30536_", 3),
    ("c45", "xnor2", "_30578_", 2),
    ("c67", "nand2", "_25455_", 1),
    ("c67", "nor2", "_25451_", 1),
    ("c19", "a21oi", "_19624_", 1),
    ("c22", "xnor2", "_20228_", 2),
    ("c31", "xnor2", "_16883_", 1),
]

# AND2 and OR2 clones on the second MUX2, with a constant cell of the cluster:
# X = S ? A1 : A0, so A & B is S = A, A1 = B, A0 = 0, and A | B is S = A, A1 = 1, A0 = B.
MUX_CLONES = [
    ("c67", "and2", "_25452_", 1),
    ("c43", "or2", "_20962_", 1),
]

# Long net: the cluster's buf_8 takes the loads of the register's output farther than the
# distance below from the register, and the diode of the cluster nearest to them joins the net.
LONG_NET = ("c58", "u_ingress.header\\[12\\]$_DFF_PN0_", 600.0)

SPARE_PINS = {"inv": ("A", "Y"), "nand2": ("A", "B", "Y"), "nor2": ("A", "B", "Y"),
              "xnor2": ("A", "B", "Y"), "a21oi": ("A1", "A2", "B1", "Y")}
FANOUT_LIMIT = 8


def fail(message):
    sys.exit("rehearsal: " + message)


class Patch:
    def __init__(self, block):
        self.block = block
        self.units = block.getDbUnitsPerMicron()
        self.lines = []
        self.extra_loads = {}
        self.moved = set()

    def inst(self, name):
        inst = self.block.findInst(name)
        if inst is None:
            fail("no instance " + name)
        return inst

    def centre(self, inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / self.units, (box.yMin() + box.yMax()) / 2 / self.units)

    def distance(self, a, b):
        pa, pb = self.centre(a), self.centre(b)
        return abs(pa[0] - pb[0]) + abs(pa[1] - pb[1])

    def net_of(self, inst, pin):
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            fail("%s/%s is not connected" % (inst.getName(), pin))
        return iterm.getNet()

    def loads(self, net):
        count = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
        return count + len(net.getBTerms()) + self.extra_loads.get(net.getName(), 0)

    def take_load(self, net):
        if self.loads(net) >= FANOUT_LIMIT:
            fail("net %s has %d loads, no room for another" % (net.getName(), self.loads(net)))
        self.extra_loads[net.getName()] = self.extra_loads.get(net.getName(), 0) + 1

    def comment(self, text):
        self.lines.append("")
        self.lines.extend("# " + line for line in text.split("\n"))

    def net(self, name):
        self.lines.append("net %s" % name)

    def connect(self, inst, pin, net_name):
        self.lines.append("connect %s %s %s" % (inst.getName(), pin, net_name))

    def move_load(self, iterm, net_name):
        key = (iterm.getInst().getName(), iterm.getMTerm().getName())
        if key in self.moved:
            fail("%s/%s is moved twice" % key)
        self.moved.add(key)
        self.connect(iterm.getInst(), iterm.getMTerm().getName(), net_name)


def root(net):
    """The first driver behind a net that is not a buffer."""
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return net.getName()
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("sg13g2_buf_"):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    fail("no root behind " + net.getName())


def free_net(patch, register, pin):
    """The register's own net on the pin, or the nearest net with a free load on the same pin of
    another register with the same root, so that it carries the same signal."""
    own = patch.net_of(register, pin)
    if patch.loads(own) < FANOUT_LIMIT:
        return own
    own_root = root(own)
    options = []
    for inst in patch.block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_sdfrbpq_") or inst.getName().startswith("spare_"):
            continue
        net = inst.findITerm(pin).getNet()
        if net is None or patch.loads(net) >= FANOUT_LIMIT or root(net) != own_root:
            continue
        options.append((patch.distance(inst, register), net.getName(), net))
    if not options:
        fail("no %s net with a free load near %s" % (pin, register.getName()))
    return min(options)[2]


def add_copy(patch, cluster, register_name, count, buffered):
    register = patch.inst(register_name)
    flop = patch.inst("spare_%s_flop_b" % cluster)
    output = patch.net_of(register, "Q")
    loads = [iterm for iterm in output.getITerms() if iterm.isInputSignal()]
    successors = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
    if len(successors) != 1:
        fail("%s: %d scan successors on its output" % (register_name, len(successors)))
    successor = successors[0]
    functional = sorted((iterm for iterm in loads if iterm is not successor),
                        key=lambda iterm: -patch.distance(iterm.getInst(), register))
    if len(functional) < 2:
        fail("%s has %d loads besides its scan successor" % (register_name, len(functional)))
    count = min(count, len(functional) - 1)
    moved = functional[:count]
    clock = patch.net_of(register, "CLK")
    data = patch.net_of(register, "D")
    reset = free_net(patch, register, "RESET_B")
    enable = free_net(patch, register, "SCE")
    for net in (clock, data, reset, enable):
        patch.take_load(net)
    short = register.getName().split(".")[-1].split("$")[0].replace("\\", "").replace("[", "_").replace("]", "")
    copy_net = "rehearsal_%s_copy" % short
    patch.comment("Copy of %s in the second flop of %s, %.0f um from it, on its clock leaf %s and\n"
                  "data, with reset %s and scan enable %s, linked into its chain right after it. It\n"
                  "takes the %d loads farthest from the register (%.0f to %.0f um)%s."
                  % (register.getName(), cluster, patch.distance(flop, register), clock.getName(), reset.getName(),
                     enable.getName(), count,
                     patch.distance(moved[-1].getInst(), register), patch.distance(moved[0].getInst(), register),
                     ", through the cluster's second buf_8" if buffered else ""))
    patch.net(copy_net)
    patch.connect(flop, "CLK", clock.getName())
    patch.connect(flop, "D", data.getName())
    patch.connect(flop, "RESET_B", reset.getName())
    patch.connect(flop, "SCE", enable.getName())
    patch.connect(flop, "SCD", output.getName())
    patch.connect(flop, "Q", copy_net)
    patch.move_load(successor, copy_net)
    load_net = copy_net
    if buffered:
        load_net = "rehearsal_%s_far" % short
        buffer = patch.inst("spare_%s_buf_b" % cluster)
        patch.net(load_net)
        patch.connect(buffer, "A", copy_net)
        patch.connect(buffer, "X", load_net)
    for iterm in moved:
        patch.move_load(iterm, load_net)


def output_pin(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(pins) != 1:
        fail("%s has %d outputs" % (inst.getName(), len(pins)))
    return pins[0]


def nearest_loads(patch, original, spare, count):
    output = output_pin(original)
    loads = [iterm for iterm in output.getNet().getITerms() if iterm.isInputSignal()]
    if len(loads) < 2:
        fail("%s has %d loads" % (original.getName(), len(loads)))
    count = min(count, len(loads) - 1)
    return output.getNet(), sorted(loads, key=lambda iterm: patch.distance(iterm.getInst(), spare))[:count]


def add_clone(patch, cluster, kind, original_name, count):
    original = patch.inst(original_name)
    spare = patch.inst("spare_%s_%s" % (cluster, kind))
    pins = SPARE_PINS[kind]
    master = original.getMaster().getName()
    if not master.startswith("sg13g2_%s_" % kind):
        fail("%s is %s, not a %s" % (original_name, master, kind))
    output, moved = nearest_loads(patch, original, spare, count)
    clone_net = "rehearsal_clone_%s_%s" % (cluster, kind)
    patch.comment("Clone of %s (%s) in the %s of %s, %.0f um from it, for its %d load%s nearest to the spare"
                  % (original.getName(), master, kind, cluster, patch.distance(spare, original), count,
                     "" if count == 1 else "s"))
    patch.net(clone_net)
    for pin in pins[:-1]:
        net = patch.net_of(original, pin)
        patch.take_load(net)
        patch.connect(spare, pin, net.getName())
    patch.connect(spare, pins[-1], clone_net)
    for iterm in moved:
        patch.move_load(iterm, clone_net)


def add_mux_clone(patch, cluster, function, original_name, count):
    original = patch.inst(original_name)
    spare = patch.inst("spare_%s_mux2_b" % cluster)
    master = original.getMaster().getName()
    if not master.startswith("sg13g2_%s_" % function):
        fail("%s is %s, not an %s" % (original_name, master, function))
    first = patch.net_of(original, "A")
    second = patch.net_of(original, "B")
    constant = patch.inst("spare_%s_const_%s" % (cluster, "low" if function == "and2" else "high"))
    constant_net = "rehearsal_%s_const_%s" % (cluster, "low" if function == "and2" else "high")
    output, moved = nearest_loads(patch, original, spare, count)
    clone_net = "rehearsal_clone_%s_%s" % (cluster, function)
    patch.comment("Clone of %s (%s) in the second MUX2 of %s, %.0f um from it, with the cluster's constant %s,\n"
                  "for its %d load%s nearest to the spare"
                  % (original.getName(), master, cluster, patch.distance(spare, original),
                     "0" if function == "and2" else "1", count, "" if count == 1 else "s"))
    patch.net(constant_net)
    patch.net(clone_net)
    patch.connect(constant, constant.getMaster().findMTerm("L_LO" if function == "and2" else "L_HI").getName(),
                  constant_net)
    for net in (first, second):
        patch.take_load(net)
    patch.connect(spare, "S", first.getName())
    if function == "and2":
        patch.connect(spare, "A1", second.getName())
        patch.connect(spare, "A0", constant_net)
    else:
        patch.connect(spare, "A1", constant_net)
        patch.connect(spare, "A0", second.getName())
    patch.connect(spare, "X", clone_net)
    for iterm in moved:
        patch.move_load(iterm, clone_net)


def add_long_net(patch, clusters):
    cluster, register_name, reach = LONG_NET
    register = patch.inst(register_name)
    buffer = patch.inst("spare_%s_buf" % cluster)
    output = patch.net_of(register, "Q")
    far = [iterm for iterm in output.getITerms() if iterm.isInputSignal()
           and iterm.getMTerm().getName() != "SCD" and patch.distance(iterm.getInst(), register) > reach]
    if not far:
        fail("%s has no load beyond %.0f um" % (register_name, reach))
    mean_x = sum(patch.centre(iterm.getInst())[0] for iterm in far) / len(far)
    mean_y = sum(patch.centre(iterm.getInst())[1] for iterm in far) / len(far)
    diodes = [patch.inst("spare_%s_diode" % name) for name in clusters]
    diode = min(diodes, key=lambda inst: abs(patch.centre(inst)[0] - mean_x) + abs(patch.centre(inst)[1] - mean_y))
    patch.take_load(output)
    long_net = "rehearsal_long_net"
    patch.comment("Long net: the buf_8 of %s, %.0f um from %s, drives its %d loads beyond %.0f um\n"
                  "(%.0f um from the buffer on average), and the diode of the cluster nearest to them joins\n"
                  "the net there"
                  % (cluster, patch.distance(buffer, register), register.getName(), len(far), reach,
                     sum(patch.distance(iterm.getInst(), buffer) for iterm in far) / len(far)))
    patch.net(long_net)
    patch.connect(buffer, "A", output.getName())
    patch.connect(buffer, "X", long_net)
    for iterm in far:
        patch.move_load(iterm, long_net)
    patch.connect(diode, "A", long_net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    patch = Patch(block)
    clusters = sorted({inst.getName().split("_")[1] for inst in block.getInsts()
                       if inst.getName().startswith("spare_c") and inst.getName().endswith("_diode")})

    for copy in COPIES:
        add_copy(patch, *copy)
    for clone in CLONES:
        add_clone(patch, *clone)
    for clone in MUX_CLONES:
        add_mux_clone(patch, *clone)
    add_long_net(patch, clusters)

    used = sorted({line.split()[1] for line in patch.lines if line.startswith("connect spare_")})
    header = ["# Rehearsal of a metal-only change on the release 2.0 base, keeping the function.",
              "# Generated by flow/changes/rehearsal.py from the base's final database; edit that script, not",
              "# this file. %d cells in %d clusters:" % (len(used), len({name.split("_")[1] for name in used}))]
    for first in range(0, len(used), 4):
        header.append("#   " + " ".join(used[first:first + 4]))
    with open(args.output, "w") as output:
        output.write("\n".join(header + patch.lines) + "\n")
    print("rehearsal: %d spare cells, %d lines, written to %s" % (len(used), len(patch.lines), args.output))


if __name__ == "__main__":
    main()
