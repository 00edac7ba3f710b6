# Final timing in one sign-off mode, SIGNOFF_MODE func or shift, on extracted wires at each corner

source $::env(SCRIPTS_DIR)/util.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
if {$mode ni {func shift}} {
  utl::error FLW 974 "SIGNOFF_MODE must be func or shift, not '$mode'"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Extraction
# Each corner gets the RC bound that sign-off times it with: slow at the maximum, fast at the
# minimum. adjust_rc scales the wires already extracted by its ratio to the factor that it was
# last given, so each bound is set after its extraction and reset after.
set corner_rc {slow max typ nominal fast min}
set rc_scale [dict create nominal 1.0 max [dict get $corner_scale slow] min [dict get $corner_scale fast]]
define_process_corner -ext_model_index 0 X
dict for {corner rc} $corner_rc {
  set scale [dict get $rc_scale $rc]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $::env(OBJECTS_DIR)/6_report_${mode}_$rc.spef
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
}
dict for {corner rc} $corner_rc {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_report_${mode}_$rc.spef
}

# Constraints
# The SDC comes after the wires, as in sign-off, because its port budgets count from the mean
# clock arrival measured while it is read. Each mode has a session of its own: the sign-off
# helper keeps one record of the ports delayed against a reference pin, and would refuse the
# same ports when a second mode is read.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/sk_flagger.sdc

puts "mode $mode"
source $::env(PROJECT_ROOT)/flow/report_stage.tcl

# Each corner alone
foreach corner [dict keys $corner_rc] {
  puts [format "%s %-4s setup worst %7.3f ns  tns %8.3f ns  hold worst %7.3f ns  tns %8.3f ns" $mode $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

# Summary
puts [format "final %s setup %.3f tns %.3f hold %.3f tns %.3f max_slew %d max_capacitance %d max_fanout %d" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
