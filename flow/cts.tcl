# After the tree: port budgets against the built tree, the macros' early clock, then repair
# The flow's SDC_FILE is gone by this stage, so the constraints are found from the project root.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/sk_flagger.sdc
# The placement's constraints, which the flow carries from stage to stage, still hold the
# ideal macro clock latency of the constraints' tree-less branch.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]] {
  if {[string match {*/[AB]_CLK} [get_full_name $pin]]} {
    unset_clock_latency $pin
  }
}
estimate_parasitics -placement

# Macro clock taps
# The macros need up to 1.2 ns of hold on DIN and BM at slow, so each takes its clock from the
# output of its feed chain whose slow arrival leads the registers' mean by the offset below.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_port_net [[$block findBTerm clk] getNet]
# The plan asks for at least 0.8 ns at slow and 0.35 ns at fast, and the paths into the macros
# keep their setup margin up to 1.2 ns at slow. The fast lead comes out at about 0.37 of the
# slow one, and its DIN hold needs about 0.42 ns there, so we aim near the top of the window.
set macro_offset 1.16
# The fast lead must also clear the macros' DIN hold of about 0.42 ns there.
set fast_offset 0.40
# First guesses for the short wire from a chain to its pins at slow and fast; later passes use
# measured delays
set guess_delay {0.02 0.01}

# The macros' clock pins leave the port net while the registers and taps are timed, since
# their wires there slowed the trunk's input by about 0.4 ns.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
estimate_parasitics -placement

proc register_means {} {
  set slow_arrivals {}
  set fast_arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match "*u_macro/*" [get_full_name $pin]]} continue
    # The spare flops' clock pins are tied and have no arrival.
    set slow [get_property $pin arrival_max_rise]
    if {![string is double -strict $slow] || abs($slow) > 1e3} continue
    lappend slow_arrivals $slow
    lappend fast_arrivals [get_property $pin arrival_min_rise]
  }
  return [list [expr {[tcl::mathop::+ {*}$slow_arrivals] / [llength $slow_arrivals]}] \
    [expr {[tcl::mathop::+ {*}$fast_arrivals] / [llength $fast_arrivals]}]]
}
lassign [register_means] slow_mean fast_mean
set targets [list [expr {$slow_mean - $macro_offset}] [expr {$fast_mean - $fast_offset}]]

proc tree_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
  set output [[$inst findITerm X] getNet]
  return [expr {$output ne "NULL" && [$output getSigType] eq "CLOCK"}]
}

# Ungated tree nodes: clock buffers whose input leads back to the clk port through buffers only
set taps {}
foreach inst [$block getInsts] {
  if {![tree_buffer $inst]} continue
  set net [[$inst findITerm A] getNet]
  set ungated 0
  while {$net ne "NULL"} {
    if {$net eq $clock_port_net} { set ungated 1; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$ungated} continue
  lassign [[$inst findITerm X] getAvgXY] found x y
  set output [get_pins [$inst getName]/X]
  lappend taps [list $inst [get_property $output arrival_max_rise] [get_property $output arrival_min_rise] $x $y]
}
utl::info FLW 910 "macro clock: registers' mean arrival [format %.3f $slow_mean] ns at slow and\
  [format %.3f $fast_mean] ns at fast, [llength $taps] taps"

# Cost of a tap: the slow offset's error, a fast offset short of its minimum at three times that,
# a slow lead beyond 1.19 ns (the window ends at 1.20) at ten times, and the wire, a millimetre
# of which weighs as 0.2 ns. A fast lead is thus bought with slow lead up to the window's end.
# The delay from a tap to the macro pin is the one measured through the present tap, with
# 0.1 ns a millimetre of tap distance more or less (0.04 ns at fast).
set ::fast_weight 3.0
set ::macro_slow_room 0.03
proc tap_distance {tap_inst pin_x pin_y} {
  lassign [[$tap_inst findITerm X] getAvgXY] found x y
  return [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A macro takes its clock from its own feed chain only. The register tree's nodes are no taps:
# in r16, three macros on the north trunk's repeater made every north register 0.13 ns later
# than the taps had been chosen for.
proc tap_allowed {tap_inst macro} {
  return [string match "clock_macro_chain_[$macro getName]_*" [$tap_inst getName]]
}

proc best_tap {taps macro pin_x pin_y delays distance targets} {
  lassign $delays slow_delay fast_delay
  lassign $targets slow_target fast_target
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap tap_inst slow_arrival fast_arrival
    if {![tap_allowed $tap_inst $macro]} continue
    set tap_distance [tap_distance $tap_inst $pin_x $pin_y]
    set extra [expr {($tap_distance - $distance) / 1000.0}]
    set slow_error [expr {$slow_arrival + $slow_delay + 0.1 * $extra - $slow_target}]
    set fast_short [expr {max(0.0, $fast_arrival + $fast_delay + 0.04 * $extra - $fast_target)}]
    set slow_excess [expr {max(0.0, -$slow_error - $::macro_slow_room)}]
    set cost [expr {abs($slow_error) + $::fast_weight * $fast_short + 10.0 * $slow_excess + $tap_distance / 5000.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap_inst
    }
  }
  return $best
}

# The feed chains stand at the macros' clock pins, so the pins join a tap's net directly.
proc connect_macro {clock_pins tap_inst} {
  foreach iterm $clock_pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [[$tap_inst findITerm X] getNet]
  }
}

set macro_items {}
dict for {inst clock_pins} $macro_clock_pins {
  lassign [[lindex $clock_pins 0] getAvgXY] found pin_x pin_y
  set tap_inst [best_tap $taps $inst $pin_x $pin_y $guess_delay 0.0 $targets]
  connect_macro $clock_pins $tap_inst
  lappend macro_items [list $inst $clock_pins $pin_x $pin_y $tap_inst]
}

# Passes with measured delays
# Each macro is timed through its present tap and takes a tap again, four times, and keeps
# the tap whose measured offsets came closest.
proc macro_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The fast lead that a macro needs is measured too. Its DIN and BM pins take their data from
# registers that can be clocked before the mean: in r12 the leads of 0.389 ns (PYR_B) and
# 0.368 ns (MASK) at fast left DIN hold 0.02 ns short after routing, where the same pins had
# +0.06 ns with the placement estimate. Each pass raises a macro's fast target by what its data
# pins' worst hold slack lacks of 0.1 ns.
set ::data_hold_goal 0.1
proc data_pin_hold {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {![regexp {/[AB]_(DIN|BM)\[} [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc measured_cost {macro leads} {
  lassign $leads slow_lead fast_lead
  set fast_offset [dict get $::macro_fast_offsets $macro]
  return [expr {abs($slow_lead - $::macro_slow_offset) + $::fast_weight * max(0.0, $fast_offset - $fast_lead)
    + 10.0 * max(0.0, $slow_lead - $::macro_slow_offset - $::macro_slow_room)}]
}

set ::macro_slow_offset $macro_offset
set ::macro_fast_offsets [dict create]
foreach item $macro_items {
  dict set ::macro_fast_offsets [lindex $item 0] $fast_offset
}
set kept [dict create]
for {set pass 0} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  lassign [register_means] slow_mean fast_mean
  set targets [list [expr {$slow_mean - $macro_offset}] [expr {$fast_mean - $fast_offset}]]
  set updated {}
  foreach item $macro_items {
    lassign $item macro clock_pins pin_x pin_y tap_inst
    set pin [get_pins [macro_pin_name [lindex $clock_pins 0]]]
    set tap_output [get_pins [$tap_inst getName]/X]
    set leads [list [expr {$slow_mean - [get_property $pin arrival_max_rise]}] \
      [expr {$fast_mean - [get_property $pin arrival_min_rise]}]]
    set hold [data_pin_hold [$macro getName]]
    if {$hold < 1e8} {
      dict set ::macro_fast_offsets $macro [expr {max([dict get $::macro_fast_offsets $macro],
        [lindex $leads 1] + $::data_hold_goal - $hold)}]
    }
    if {![dict exists $kept $macro]
        || [measured_cost $macro $leads] < [measured_cost $macro [lindex [dict get $kept $macro] 1]]} {
      dict set kept $macro [list $tap_inst $leads]
    }
    if {$pass < 4} {
      set delays [list [expr {[get_property $pin arrival_max_rise] - [get_property $tap_output arrival_max_rise]}] \
        [expr {[get_property $pin arrival_min_rise] - [get_property $tap_output arrival_min_rise]}]]
      set macro_targets [list [lindex $targets 0] [expr {$fast_mean - [dict get $::macro_fast_offsets $macro]}]]
      set tap_inst [best_tap $taps $macro $pin_x $pin_y $delays [tap_distance $tap_inst $pin_x $pin_y] $macro_targets]
    } else {
      set tap_inst [lindex [dict get $kept $macro] 0]
    }
    connect_macro $clock_pins $tap_inst
    lappend updated [list $macro $clock_pins $pin_x $pin_y $tap_inst]
  }
  set macro_items $updated
}
estimate_parasitics -placement
foreach item $macro_items {
  lassign $item macro clock_pins
  set pin [get_pins [macro_pin_name [lindex $clock_pins 0]]]
  utl::info FLW 913 "macro clock [macro_pin_name [lindex $clock_pins 0]]:\
    [format %.3f [expr {$slow_mean - [get_property $pin arrival_max_rise]}]] ns ahead of the registers at slow,\
    [format %.3f [expr {$fast_mean - [get_property $pin arrival_min_rise]}]] ns at fast\
    (aimed at [format %.3f [dict get $::macro_fast_offsets $macro]]), data pins' hold\
    [format %.3f [data_pin_hold [$macro getName]]] ns"
}

# Later clock for the registers that write a macro
# The lead scales like the tree, by about 0.36 from slow to fast, so 1.2 ns at slow gives at most
# 0.43 ns at fast, against 0.37 ns of DIN hold, 0.05 ns of uncertainty and 0.13 ns of clock to Q.
# With the writing registers at the registers' mean (r16), their data pins keep 0.09 to 0.16 ns
# of hold. Where a macro keeps less than 0.08 ns, the registers that drive its data pins take
# their clock through a buffer of their own, once. That buffer delays them 0.05 to 0.08 ns at
# fast but 0.11 to 0.19 ns at slow, which counts in the skew. Their outputs go only to the macro, whose write
# data has several nanoseconds of setup to spare. A buf_1 there left eight clock pins at 173 ps
# of slew at typical (r13), over the 150 ps limit, so the buffer is a buf_2.
set skew_index 0
for {set round 0} {$round < 1} {incr round} {
  estimate_parasitics -placement
  set short 0
  foreach item $macro_items {
    set macro [lindex $item 0]
    set hold [data_pin_hold [$macro getName]]
    if {$hold >= 0.08} continue
    incr short
    set launchers [dict create]
    foreach iterm [$macro getITerms] {
      if {![regexp {^[AB]_(DIN|BM)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set clock_pin [[$driver getInst] findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      dict lappend launchers [[$clock_pin getNet] getName] [get_pins [[$driver getInst] getName]/CLK]
    }
    dict for {net_name pins} $launchers {
      set pins [lsort -unique $pins]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
        -buffer_name macro_data_clock_$skew_index -net_name macro_data_clock_net_$skew_index
      # insert_buffer appends a number to the names given, so the new net is found from a pin
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
      incr skew_index
    }
    utl::info FLW 914 "[$macro getName]: data pins' hold [format %.3f $hold] ns, writing registers of\
      [dict size $launchers] clock nets delayed"
  }
  if {!$short} break
}

lassign [register_means] slow_mean fast_mean
utl::info FLW 915 "registers' mean arrival after the macro taps and later writers\
  [format %.3f $slow_mean] ns at slow, [format %.3f $fast_mean] ns at fast"

# Tree branches left without sinks
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
lassign [register_means] slow_mean fast_mean
utl::info FLW 916 "registers' mean arrival after repair [format %.3f $slow_mean] ns at slow,\
  [format %.3f $fast_mean] ns at fast"

# Stage figures
source $::env(PROJECT_ROOT)/flow/report_stage.tcl
