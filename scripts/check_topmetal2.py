"""No shape on TopMetal2 in a GDS: $PYTHON_EXE check_topmetal2.py --gds GDS --map sg13g2.map"""

import argparse
import os
import sys

import klayout.db as db


def layer_numbers(path):
    """GDS layer number of each layer's drawn shapes, from the flow's layer map."""
    numbers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and "NET" in fields[1].split(","):
                numbers[fields[0]] = int(fields[2])
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.map):
        if not os.path.exists(path):
            print("TOPMETAL2 FAIL: %s is missing" % path)
            sys.exit(1)
    numbers = layer_numbers(args.map)
    if "TopMetal1" not in numbers or "TopMetal2" not in numbers:
        print("TOPMETAL2 FAIL: %s names no TopMetal1 or TopMetal2" % args.map)
        sys.exit(1)
    print("read %s: TopMetal1 is layer %d, TopMetal2 layer %d" % (args.map, numbers["TopMetal1"], numbers["TopMetal2"]))

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print("TOPMETAL2 FAIL: %s has %d top cells" % (args.gds, len(tops)))
        sys.exit(1)
    top = tops[0]
    print("read %s: top cell %s" % (args.gds, top.name))

    # Every datatype counts: drawing, pins, labels, fill and obstructions
    counts = {"TopMetal1": 0, "TopMetal2": 0}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name in counts:
            if info.layer == numbers[name]:
                shapes = sum(1 for _ in top.begin_shapes_rec(index).each())
                counts[name] += shapes
                if shapes:
                    print("%s %d/%d: %d shapes" % (name, info.layer, info.datatype, shapes))

    # The grid's straps are on TopMetal1, so a layout without them was not read right.
    print("TopMetal1 shapes: %d" % counts["TopMetal1"])
    print("TopMetal2 shapes: %d" % counts["TopMetal2"])
    passed = counts["TopMetal1"] > 0 and counts["TopMetal2"] == 0
    print("TOPMETAL2 %s" % ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
