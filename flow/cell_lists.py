#!/usr/bin/env python3
"""Derive the flow's cell lists (don't-use, clock, tie, tap, fill) from the kit's views."""

import argparse
import os
import re
import sys


def liberty_groups(text):
    """Yield (cell name, cell body) for every cell group of a Liberty file."""
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def pin_groups(body):
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), body[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"^\s*%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body, re.M)
    return match.group(1).strip() if match else None


def first_table_value(body, table, row, column):
    """One entry of the first table of this kind in the body (rows: input slew, columns: load)."""
    match = re.search(table + r"\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
    if not match:
        return None
    values = re.search(r"values\s*\((.*?)\)\s*;", match.group(1), re.S).group(1)
    rows = [[float(v) for v in line.split(",")] for line in re.findall(r"\"([^\"]+)\"", values)]
    return rows[row][column]


def read_cells(liberty_path):
    with open(liberty_path) as handle:
        text = handle.read()
    cells = {}
    for name, body in liberty_groups(text):
        pins = dict(pin_groups(body))
        inputs = [p for p, b in pins.items() if attribute(b, "direction") == "input"]
        outputs = [p for p, b in pins.items() if attribute(b, "direction") == "output"]
        cell = {
            "dont_use": attribute(body, "dont_use") == "true",
            "filler": attribute(body, "is_filler_cell") == "true",
            "decap": attribute(body, "is_decap_cell") == "true",
            "clock_gate": attribute(body, "clock_gating_integrated_cell") is not None,
            "latch": re.search(r"^\s*latch\s*\(", body, re.M) is not None,
            "flop": re.search(r"^\s*ff\s*\(", body, re.M) is not None,
            "three_state": any(attribute(pins[p], "three_state") for p in outputs),
            "inputs": inputs,
            "outputs": outputs,
            "functions": {p: attribute(pins[p], "function") for p in outputs},
            "delay": None,
        }
        if len(outputs) == 1:
            # intrinsic rise delay (least slew and load), which tells delay cells from buffers
            cell["delay"] = first_table_value(pins[outputs[0]], "cell_rise", 0, 0)
        cells[name] = cell
    return cells


def read_lef_classes(lef_path):
    with open(lef_path) as handle:
        text = handle.read()
    return dict(re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+([^;]+);", text, re.M))


def platform_dont_use(config_path):
    with open(config_path) as handle:
        text = handle.read()
    match = re.search(r"DONT_USE_CELLS\s*\+?=\s*((?:[^\n]*\\\n)*[^\n]*)", text)
    return match.group(1).replace("\\", " ").split() if match else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--platform-config", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_cells(args.liberty)
    classes = read_lef_classes(args.lef)
    if not cells:
        sys.exit("cell_lists: no cell in %s" % args.liberty)

    # Don't use
    reasons = {}
    for name, cell in cells.items():
        if cell["dont_use"]:
            reasons[name] = "the kit's Liberty marks it dont_use"
        elif cell["three_state"]:
            reasons[name] = "tri-state output; the block has no shared bus"
        elif cell["latch"]:
            reasons[name] = "latch; the block is flip-flops only, lockups are placed by script"
    for name in platform_dont_use(args.platform_config):
        if name in cells:
            reasons.setdefault(name, "excluded by the flow platform")

    # Tie cells
    tie = {}
    for name, cell in cells.items():
        if not cell["inputs"] and len(cell["outputs"]) == 1:
            function = cell["functions"][cell["outputs"][0]]
            if function in ("1", "0"):
                tie[function] = (name, cell["outputs"][0])
    if set(tie) != {"1", "0"}:
        sys.exit("cell_lists: the kit needs one tie-high and one tie-low cell")

    # Fill cells without decap, which break M1.b next to some cells
    fill = sorted((n for n, c in cells.items() if c["filler"] and not c["decap"]),
                  key=lambda n: int(re.sub(r"\D", "", n) or 0))
    if not fill:
        sys.exit("cell_lists: no fill cell in the kit")

    # Taps
    taps = sorted(n for n, c in classes.items() if "WELLTAP" in c)

    # Clock buffers: plain buffers, with the delay cells left out
    buffers = {n: c for n, c in cells.items()
               if len(c["inputs"]) == 1 and len(c["outputs"]) == 1 and n not in reasons
               and not c["flop"] and c["functions"][c["outputs"][0]] == c["inputs"][0]
               and c["delay"] is not None}
    if not buffers:
        sys.exit("cell_lists: no buffer in the kit")
    fastest = min(c["delay"] for c in buffers.values())
    clock = sorted((n for n, c in buffers.items() if c["delay"] < 2 * fastest),
                   key=lambda n: int(re.sub(r"\D", "", n.split("_")[-1]) or 0))

    for name in list(reasons) + fill + clock + taps:
        if name not in cells and name not in classes:
            sys.exit("cell_lists: %s is not a kit cell" % name)

    lines = [
        "# Generated by flow/cell_lists.py from %s and %s; do not edit."
        % (os.path.basename(args.liberty), os.path.basename(args.lef)),
        "",
    ]
    for name in sorted(reasons):
        lines.append("# %s: %s" % (name, reasons[name]))
    lines += [
        "DONT_USE_CELLS = %s" % " ".join(sorted(reasons)),
        "",
        "CTS_BUF_LIST = %s" % " ".join(clock),
        "TIEHI_CELL_AND_PORT = %s %s" % tie["1"],
        "TIELO_CELL_AND_PORT = %s %s" % tie["0"],
        "FILL_CELLS = %s" % " ".join(fill),
        "TAP_CELLS = %s" % " ".join(taps),
        "",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
