"""Base layers of a metal-only change against its base: $PYTHON_EXE compare_layers.py --base GDS --changed GDS --layers LYP --csv CSV"""

import argparse
import concurrent.futures
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "sk_flagger"
METAL = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")
MASKS = 13
THREADS = 4

layouts = {}


def fail_now(reason):
    print("BASE-LAYERS FAIL: %s" % reason)
    sys.exit(1)


def read_layer_map(path):
    """Name of every layer/datatype and the mask layer of every GDS layer number, from the kit's .lyp."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail_now("layer map %s unreadable (%s)" % (path, error))
    names = {}
    masks = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not name or not match:
            continue
        number, datatype = int(match.group(1)), int(match.group(2))
        mask = name.split(".")[0]
        if masks.setdefault(number, mask) != mask:
            fail_now("layer map %s gives GDS layer %d to both %s and %s" % (path, number, masks[number], mask))
        names[(number, datatype)] = name
    metal = {mask for mask in masks.values() if METAL.match(mask)}
    if len(metal) != MASKS:
        fail_now("layer map %s names %d of the %d metal and via layers (%s)"
                 % (path, len(metal), MASKS, " ".join(sorted(metal)) or "none"))
    return names, masks


def read_layout(role, path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail_now("%s layout %s is missing or empty" % (role, path))
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_now("%s layout %s unreadable (%s)" % (role, path, error))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail_now("%s layout %s has %d top cells (%s), not %s alone"
                 % (role, path, len(tops), " ".join(tops[:3]) + (" ..." if len(tops) > 3 else ""), TOP))
    return layout


def compare(key):
    """XOR of one layer/datatype on the flattened layouts, and the labels that only one side has."""
    base, changed = layouts["base"], layouts["changed"]
    store = db.DeepShapeStore()
    sides = []
    for layout in (base, changed):
        iterator = layout.top_cell().begin_shapes_rec(layout.layer(*key))
        sides.append((db.Region(iterator, store), db.Texts(iterator, store)))
    difference = sides[0][0] ^ sides[1][0]
    difference.flatten()
    difference.merge()

    # A label is turned into a small square that carries its string, so a moved or renamed label shows.
    labels = [texts.polygons(1, "text") for _, texts in sides]
    same = db.PropertyConstraint.SamePropertiesConstraint
    label_changes = labels[0].not_(labels[1], same).count() + labels[1].not_(labels[0], same).count()

    box = difference.bbox().to_dtype(base.dbu)
    return {"area": difference.area() * base.dbu ** 2, "polygons": difference.count(), "labels": label_changes,
            "box": box if not difference.is_empty() else None,
            "shapes": [region.count() + texts.count() for region, texts in sides]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, sg13g2.lyp")
    parser.add_argument("--csv", required=True, help="metal and via layers that the change alters")
    parser.add_argument("--threads", type=int, default=THREADS)
    args = parser.parse_args()
    start = time.time()

    names, masks = read_layer_map(args.layers)
    print("read %s: %d layers, %d GDS layer numbers" % (args.layers, len(names), len(masks)))
    layouts["base"] = read_layout("base", args.base)
    layouts["changed"] = read_layout("changed", args.changed)
    if layouts["base"].dbu != layouts["changed"].dbu:
        fail_now("database units differ (%g and %g um)" % (layouts["base"].dbu, layouts["changed"].dbu))
    print("read %s and %s: top cell %s, %.3f s" % (args.base, args.changed, TOP, time.time() - start))

    # Layers of both sides, each classified by its GDS layer number
    keys = sorted({(info.layer, info.datatype) for layout in layouts.values()
                   for info in map(layout.get_info, layout.layer_indexes())})
    unknown = ["%d/%d" % key for key in keys if key[0] not in masks]
    if unknown:
        fail_now("layers not in %s: %s" % (args.layers, " ".join(unknown)))
    if not keys:
        fail_now("no layers in either layout")
    for layout in layouts.values():
        for key in keys:
            layout.layer(*key)

    # One layer a process, forked after reading so that the layouts are shared
    processes = max(1, min(args.threads, THREADS))
    try:
        with concurrent.futures.ProcessPoolExecutor(processes, mp_context=multiprocessing.get_context("fork")) as pool:
            results = dict(zip(keys, pool.map(compare, keys)))
    except Exception as error:
        fail_now("comparison stopped (%s: %s)" % (type(error).__name__, error))

    print()
    print("%-20s %-7s %-5s %10s %10s %12s %8s %7s  %s" % ("layer", "gds", "class", "base", "changed", "xor um2",
                                                          "polygons", "labels", "extent of difference um"))
    altered = []
    faults = []
    for key in keys:
        result = results[key]
        name = names.get(key, "%s.%d" % (masks[key[0]], key[1]))
        kind = "metal" if METAL.match(masks[key[0]]) else "base"
        changed = result["polygons"] > 0 or result["labels"] > 0
        box = result["box"]
        print("%-20s %-7s %-5s %10d %10d %12.4f %8d %7d  %s"
              % (name, "%d/%d" % key, kind, result["shapes"][0], result["shapes"][1], result["area"],
                 result["polygons"], result["labels"],
                 "(%.2f, %.2f) to (%.2f, %.2f)" % (box.left, box.bottom, box.right, box.top) if box else "-"))
        if changed and kind == "metal":
            altered.append((masks[key[0]], name, key, result))
        elif changed:
            faults.append("%s %d/%d (%.4f um2, %d polygons, %d labels)"
                          % (name, key[0], key[1], result["area"], result["polygons"], result["labels"]))

    order = list(dict.fromkeys(masks.values()))
    altered.sort(key=lambda entry: (order.index(entry[0]), entry[2]))
    print()
    print("masks to make again: %s" % (" ".join(dict.fromkeys(mask for mask, _, _, _ in altered)) or "none"))
    for mask, name, key, result in altered:
        print("changed %-20s %d/%d %12.4f um2 %8d polygons %5d labels"
              % (name, key[0], key[1], result["area"], result["polygons"], result["labels"]))
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mask", "layer", "gds_layer", "gds_datatype", "area_um2", "polygons", "labels"])
        for mask, name, key, result in altered:
            writer.writerow([mask, name, key[0], key[1], "%.4f" % result["area"], result["polygons"], result["labels"]])
    print("wrote %s" % args.csv)
    print("compared %d layers in %.1f s on %d processes" % (len(keys), time.time() - start, processes))

    if faults:
        for fault in faults:
            print("differs %s" % fault)
        print("BASE-LAYERS FAIL: %d layers other than metal and via differ: %s"
              % (len(faults), " ".join(fault.split()[0] for fault in faults)))
        sys.exit(1)
    print("BASE-LAYERS PASS: every layer other than metal and via identical, %d metal and via layers changed"
          % len(altered))


if __name__ == "__main__":
    main()
