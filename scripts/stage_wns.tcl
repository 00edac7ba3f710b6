# Worst setup slack of one stage's database at slow, as the flow estimates it there
# Environment: STAGE_DATABASE, STAGE_PARASITICS (placement, global_routing or extracted),
# STAGE_CLOCKS (ideal or propagated), PROJECT_ROOT

set database $::env(STAGE_DATABASE)
set parasitics $::env(STAGE_PARASITICS)
set project $::env(PROJECT_ROOT)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
}
read_db $database
puts "read $database, $parasitics parasitics"

set ::env(SIGNOFF_MODE) func
set ::env(CORNERS) slow
set ::clock_tree_built [expr {$::env(STAGE_CLOCKS) eq "propagated"}]
source $project/flow/layer_rc.tcl
read_sdc $project/constraints/sk_flagger.sdc

if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  if {![grt::have_routes]} {
    error "$database holds no global routes"
  }
  estimate_parasitics -global_routing
} elseif {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set spef [file rootname [file tail $database]].spef
  write_spef $spef
  read_spef $spef
} else {
  error "unknown parasitics $parasitics"
}

puts "clocks $::env(STAGE_CLOCKS)"
report_worst_slack -max -digits 4
if {[info exists ::env(STAGE_PATH)]} { report_checks -path_delay max -fields {fanout cap} -digits 3 }
