"""Cell counts and areas of a database: openroad -python cell_count.py DATABASE"""

import sys

from openroad import Design, Tech


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP"):
        return "physical"
    if name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate"):
        return "buffer"
    if name in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if master.isSequential():
        return "clock_gate" if "gcp" in name else "register"
    return "logic"


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    count = {}
    area = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        group = kind(master)
        count[group] = count.get(group, 0) + 1
        area[group] = area.get(group, 0.0) + master.getWidth() * master.getHeight() / units / units

    cells = sum(n for g, n in count.items() if g not in ("macro", "physical"))
    cell_area = sum(a for g, a in area.items() if g not in ("macro", "physical"))
    logic = sum(count.get(g, 0) for g in ("logic", "register", "clock_gate"))
    logic_area = sum(area.get(g, 0.0) for g in ("logic", "register", "clock_gate"))
    print("instances           %8d" % (cells + count.get("macro", 0)))
    print("standard cells      %8d  %12.0f um2" % (cells, cell_area))
    print("without buffers, ties %6d  %12.0f um2" % (logic, logic_area))
    for group in ("logic", "register", "clock_gate", "buffer", "tie", "macro"):
        print("  %-17s %8d  %12.0f um2" % (group, count.get(group, 0), area.get(group, 0.0)))


if __name__ == "__main__":
    main()
