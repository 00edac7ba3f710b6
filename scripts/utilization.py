"""Utilization of placed or routed databases: openroad -python utilization.py DB..."""

import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import UTILIZATION, UTILIZATION_TOLERANCE  # noqa: E402


def utilization(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        area = master.getWidth() * master.getHeight() / units ** 2
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    return cell_area, macro_area, core_area


def main():
    if len(sys.argv) < 2:
        print("UTILIZATION FAIL: no database given")
        sys.exit(1)
    failures = 0
    for path in sys.argv[1:]:
        if not os.path.exists(path):
            print("UTILIZATION FAIL: %s is missing" % path)
            failures += 1
            continue
        cells, macros, core = utilization(path)
        value = (cells + macros) / core
        passed = abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE
        print("utilization %6.2f%% %s (cells %.0f um2, macros %.0f um2, core %.0f um2; %.0f%% within %.1f points)"
              % (100 * value, path, cells, macros, core, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
        failures += 0 if passed else 1
    print("UTILIZATION %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
