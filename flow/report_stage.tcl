# Stage figures: slack, delay cells at the macros, area and instances

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

set block [ord::get_db_block]
set instances 0
set macro_delay_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    incr instances
  }
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      lappend macro_delay_cells "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "instances $instances without fill"
puts "macro inputs behind delay cells [llength $macro_delay_cells]"
foreach pin $macro_delay_cells {
  puts "  $pin"
}

# Macro clock offset from the registers' mean arrival, late at slow and early at fast
set late {}
set early {}
foreach pin [all_registers -clock_pins] {
  if {[string match "*u_macro/*" [get_full_name $pin]]} continue
  # The spare flops' clock pins are tied and have no arrival.
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
  lappend late $arrival
  lappend early [get_property $pin arrival_min_rise]
}
set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
puts "register clock mean [format %.3f $late_mean] ns at slow, [format %.3f $early_mean] ns at fast"
foreach pin [all_registers -clock_pins] {
  if {![string match "*u_macro/*" [get_full_name $pin]]} continue
  set slow_offset [expr {$late_mean - [get_property $pin arrival_max_rise]}]
  set fast_offset [expr {$early_mean - [get_property $pin arrival_min_rise]}]
  puts "macro clock [get_full_name $pin] [format %.3f $slow_offset] ns ahead at slow, [format %.3f $fast_offset] ns at fast"
}

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
