# Timing of the placed database in one mode: SIGNOFF_MODE func or shift, or unset for the flow's own

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/sk_flagger.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

puts "mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : {flow}}]"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Setup at slow
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3

# Hold at fast
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -scenes fast -group_path_count 1 -fields {slew cap fanout} -digits 3

report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
