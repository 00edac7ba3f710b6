"""Nets whose wires a metal-only change altered:
openroad -python changed_nets.py --base BASE.odb --change CHANGE.odb --build DIR --limit N"""

import argparse
import os
import re
import sys

import odb


def routed_nets(database, def_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    if not odb.write_def(db.getChip().getBlock(), def_path):
        sys.exit("CHANGED-NETS FAIL: could not write %s" % def_path)
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("CHANGED-NETS FAIL: no NETS section in %s" % def_path)
    nets = {}
    for block in text[start:end].split(" ;\n"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not match:
            continue
        routed = block.find("+ ROUTED")
        nets[match.group(1)] = block[routed:] if routed >= 0 else ""
    if not nets:
        sys.exit("CHANGED-NETS FAIL: no nets read from %s" % def_path)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    base = routed_nets(args.base, os.path.join(args.build, "base.def"))
    change = routed_nets(args.change, os.path.join(args.build, "change.def"))
    changed = sorted(name for name in change if base.get(name) != change[name])
    new = [name for name in changed if name not in base]
    gone = sorted(name for name in base if name not in change)
    with open(os.path.join(args.build, "changed_nets.txt"), "w") as handle:
        handle.write("\n".join(changed) + "\n")
    print("nets: %d in the base, %d in the change, %d new, %d gone" % (len(base), len(change), len(new), len(gone)))
    print("nets with other wires than the base: %d (at most %d), listed in %s"
          % (len(changed), args.limit, os.path.join(args.build, "changed_nets.txt")))
    if gone or len(changed) > args.limit:
        print("CHANGED-NETS FAIL")
        sys.exit(1)
    print("CHANGED-NETS PASS")


if __name__ == "__main__":
    main()
