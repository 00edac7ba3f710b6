"""Flow estimate against OpenRCX on a routed database: openroad -python rc_correlation.py --database DB --rules RULES"""

import argparse
import os
import sys

import numpy
import odb
from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CAPACITANCE_LIMIT = 0.08
DELAY_LIMIT = 0.05
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Worst setup paths as {start end delay slack}. Recovery checks on RESET_B are left out.
# A path's delay runs from its launching clock pin, which takes in the clock to output of its first cell.
PATH_PROCS = r"""
proc launch_arrival {name arrival} {
  set slash [string last / $name]
  if {$slash > 0} {
    foreach pin [get_pins -of_objects [sta::find_instance [string range $name 0 [expr {$slash - 1}]]]] {
      if {[get_property $pin is_register_clock]} {
        return [get_property $pin arrival_max_rise]
      }
    }
  }
  return $arrival
}

# Path objects go stale once another arrival is asked for, so each is read out at once.
proc path_figures {path} {
  set points [get_property $path points]
  set first [lindex $points 0]
  return [list [get_full_name [get_property $first pin]] [get_property $first arrival] \
    [get_property [lindex $points end] arrival] [get_property $path slack]]
}

proc worst_setup_paths {count} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count [expr {3 * $count}] -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {[string match */RESET_B $end]} continue
    lappend found [list $end {*}[path_figures $path]]
    if {[llength $found] == $count} break
  }
  set paths {}
  foreach item $found {
    lassign $item end start first_arrival end_arrival slack
    lappend paths [list $start $end [expr {$end_arrival - [launch_arrival $start $first_arrival]}] $slack]
  }
  return $paths
}

proc timing_object {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} { return $pin }
  return [sta::find_port $name]
}

proc path_delays {pairs} {
  set delays {}
  foreach pair $pairs {
    lassign $pair start end
    set paths [find_timing_paths -path_delay max -from [timing_object $start] -to [timing_object $end]]
    if {![llength $paths]} {
      lappend delays none
      continue
    }
    lassign [path_figures [lindex $paths 0]] start first_arrival end_arrival
    lappend delays [expr {$end_arrival - [launch_arrival $start $first_arrival]}]
  }
  return $delays
}
"""


def tcl(design, command):
    return design.evalTclString(command)


def tcl_rows(design, command):
    """Rows of a Tcl list of lists."""
    text = tcl(design, "join [lmap row [%s] {join $row \\t}] \\n" % command)
    return [line.split("\t") for line in text.splitlines() if line]


def layer_figures(block, units):
    """Extracted capacitance (fF) and routed length (um) of the signal wires on each layer.

    Each resistor of an unmerged extraction covers one wire shape, so its capacitance,
    coupling included, belongs to that shape's layer."""
    capacitance = dict.fromkeys(LAYERS, 0.0)
    length = dict.fromkeys(LAYERS, 0.0)
    total = 0.0
    shape = odb.dbShape()
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        wire = net.getWire()
        total += net.getTotalCapacitance(0, True)
        for segment in net.getRSegs():
            wire.getShape(segment.getShapeId(), shape)
            if shape.isVia() or shape.getTechLayer().getName() not in capacitance:
                continue
            capacitance[shape.getTechLayer().getName()] += segment.getTotalCapacitance(0)
            # Centre line: a segment's box carries half its width at each end.
            long_side = max(shape.getDX(), shape.getDY())
            short_side = min(shape.getDX(), shape.getDY())
            length[shape.getTechLayer().getName()] += max(0, long_side - short_side) / units
    return capacitance, length, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layer-rc", help="the flow's wire RC script; default flow/layer_rc.tcl")
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--estimate", choices=["global_routing", "placement"], required=True,
                        help="the estimate of the flow's last repair before detailed routing")
    args = parser.parse_args()
    layer_rc = args.layer_rc or os.path.join(args.project, "flow", "layer_rc.tcl")

    for path in (args.database, args.rules, layer_rc):
        if not os.path.exists(path):
            print("RC-CORRELATION FAIL: %s is missing" % path)
            sys.exit(1)

    tech = Tech()
    design = Design(tech)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    tcl(design, "read_liberty %s/sg13g2_stdcell_slow_1p08V_125C.lib" % platform)
    for macro in MACROS:
        tcl(design, "read_liberty %s/%s_slow_1p08V_125C.lib" % (sram, macro))
    tcl(design, "read_db %s" % args.database)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    print("read %s, cells and macros at slow, wires at the nominal RC of both sides" % args.database)
    print("estimate from %s" % layer_rc)

    # Estimate as the flow's last repair before detailed routing makes it
    os.environ["SIGNOFF_MODE"] = "func"
    os.environ.pop("CORNERS", None)
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, "read_sdc %s/constraints/sk_flagger.sdc" % args.project)
    tcl(design, "source %s" % layer_rc)
    estimated = {}
    for name in LAYERS:
        farad_per_metre = float(tcl(design, "est::layer_capacitance [[ord::get_db_tech] findLayer %s] [sta::cmd_scene]" % name))
        estimated[name] = farad_per_metre * 1e9
    if args.estimate == "global_routing" and tcl(design, "grt::have_routes") != "1":
        print("RC-CORRELATION FAIL: the database holds no global routes to estimate from")
        sys.exit(1)
    tcl(design, "estimate_parasitics -%s" % args.estimate)
    print("estimate: estimate_parasitics -%s" % args.estimate)
    tcl(design, PATH_PROCS)
    paths = tcl_rows(design, "worst_setup_paths %d" % args.paths)
    if len(paths) < args.paths:
        print("RC-CORRELATION FAIL: %d setup paths found of %d" % (len(paths), args.paths))
        sys.exit(1)
    print("estimate: %d worst setup paths, slack %s to %s ns" % (len(paths), paths[0][3], paths[-1][3]))

    # Per-layer capacitance from an extraction that keeps every wire shape apart
    tcl(design, "define_process_corner -ext_model_index 0 X")
    tcl(design, "extract_parasitics -ext_model_file %s -max_res 0" % args.rules)
    capacitance, length, total = layer_figures(block, units)
    failures = 0
    print("%-8s %12s %16s %16s %8s" % ("layer", "length mm", "estimate fF/um", "extracted fF/um", "estimate"))
    for name in LAYERS:
        if length[name] < 0.01 * sum(length.values()):
            # The flow routes no signal on it, or too little to measure.
            print("%-8s %12.1f %16.4f %16s %8s  not compared, under 1%% of the signal wire"
                  % (name, length[name] / 1000, estimated[name], "-", "-"))
            continue
        extracted = capacitance[name] / length[name]
        difference = estimated[name] / extracted - 1
        passed = abs(difference) <= CAPACITANCE_LIMIT
        failures += 0 if passed else 1
        print("%-8s %12.1f %16.4f %16.4f %+7.1f%% %s" % (name, length[name] / 1000, estimated[name], extracted,
                                                        100 * difference, "" if passed else "FAIL"))
    print("signal wire capacitance: %.1f pF on the layers, %.1f pF in all"
          % (sum(capacitance.values()) / 1000, total / 1000))

    # Extraction as sign-off makes it, for the paths
    tcl(design, "extract_parasitics -ext_model_file %s" % args.rules)
    tcl(design, "write_spef %s" % args.spef)
    tcl(design, "read_spef %s" % args.spef)
    print("extracted with %s into %s" % (args.rules, args.spef))

    # Path delays of the same start and end with extracted parasitics
    pairs = " ".join("[list {%s} {%s}]" % (path[0], path[1]) for path in paths)
    delays = tcl_rows(design, "lmap delay [path_delays [list %s]] {list $delay x}" % pairs)
    errors = []
    missing = 0
    for path, delay in zip(paths, delays):
        if delay[0] == "none":
            missing += 1
            continue
        errors.append((float(path[2]) / float(delay[0]) - 1, path))
    if not errors:
        print("RC-CORRELATION FAIL: no path could be timed again")
        sys.exit(1)
    values = numpy.array([error for error, _ in errors])
    over = [item for item in errors if abs(item[0]) > DELAY_LIMIT]
    print("path delay, estimate against extracted: %d paths, mean %+.2f%%, mean |%%| %.2f%%, "
          "worst %+.2f%%, %d over %.0f%%, %d not found again"
          % (len(values), 100 * values.mean(), 100 * numpy.abs(values).mean(),
             100 * values[numpy.argmax(numpy.abs(values))], len(over), 100 * DELAY_LIMIT, missing))
    for error, path in sorted(errors, key=lambda item: -abs(item[0]))[:5]:
        print("  %+6.2f%%  %.3f ns  %s -> %s" % (100 * error, float(path[2]), path[0], path[1]))
    failures += len(over) + missing

    print("RC-CORRELATION %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
