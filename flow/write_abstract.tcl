# Abstract, netlist and constraints of the routed block in one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views $::env(HANDOFF_DIR)
set mode $::env(SIGNOFF_MODE)
read_db $::env(RESULTS_DIR)/6_final.odb
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/sk_flagger.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/sk_flagger.v
}

# Port budgets count from the mean clock arrival, so the extracted parasitics come first
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/sk_flagger_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/sk_flagger.sdc
write_sdc -no_timestamp $views/sk_flagger_$mode.sdc
