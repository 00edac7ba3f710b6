# After the tree: port budgets against the built tree, the macros' early clock, then repair
# The flow's SDC_FILE is gone by this stage, so the constraints are found from the project root.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/sk_flagger.sdc
estimate_parasitics -placement

# Macro clock taps
# The macros need up to 1.2 ns of hold on DIN and BM at slow, so each takes its clock from the
# ungated tree node whose slow arrival leads the registers' mean by the offset below, through
# a buffer of its own at its pins. The stock tree had balanced them with the registers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_port_net [[$block findBTerm clk] getNet]
# The plan's 0.8 ns (0.35 ns at fast) is a minimum. The 5% derates on the unshared clock branches
# take about 0.06 ns of it at fast, too much of the DIN hold margin, so we aim higher.
set macro_offset 1.05
# A buf_8 and its short wire add about this much at slow
set tap_buffer_delay 0.3

set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match "*u_macro/*" [get_full_name $pin]]} continue
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$register_mean - $macro_offset}]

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
  lappend taps [list $inst [get_property [get_pins [$inst getName]/X] arrival_max_rise] $x $y]
}
utl::info FLW 910 "macro clock: registers' mean arrival [format %.3f $register_mean] ns, target [format %.3f $target] ns, [llength $taps] taps"

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    }
  }
  if {![llength $clock_pins]} continue
  lassign [[lindex $clock_pins 0] getAvgXY] found pin_x pin_y

  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap tap_inst arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
    # A millimetre of clock wire weighs as half a nanosecond of offset error. Falling short of the
    # offset costs hold cells, overshooting only a little setup, so a late tap weighs three times.
    set error [expr {$arrival + $tap_buffer_delay - $target}]
    set cost [expr {($error > 0 ? 3.0 * $error : -$error) + $distance / 2000.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  lassign $best tap_inst arrival

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$tap_inst findITerm X] getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}

# Clock gates far from their subtree
# The placer can leave a gate beside its enable logic in the other band from its registers. The
# weak gate cell then drives a route around the middle macro row, which the placement estimate
# takes for a straight line and global routing showed to be four times as long. A strong buffer
# at the gate drives that route instead.
set gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set gate_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set output [[$inst findITerm GCLK] getNet]
  lassign [$inst getLocation] gate_x gate_y
  set loads {}
  set farthest 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {$farthest < 200 * $units} continue

  set buffer [odb::dbInst_create $block $gate_buffer_master clock_gate_buffer_$gate_index]
  set net [odb::dbNet_create $block clock_gate_$gate_index]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 911 "clock gate [$inst getName]: buffered, subtree root [expr {$farthest / $units}] um away"
  incr gate_index
}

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

# Stage figures
source $::env(PROJECT_ROOT)/flow/report_stage.tcl
