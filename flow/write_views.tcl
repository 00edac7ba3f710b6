# Parasitics and timing view of the routed block at one corner
# Each corner has a session of its own: with several loaded, the fast view took the slow
# corner's clock-to-output, which would hide hold misses at the top.

set corner $::env(VIEW_CORNER)
set views $::env(HANDOFF_DIR)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Extraction
# The kit ships one OpenRCX rule set; the slow and fast corners scale it by the spread of
# its bounding rule sets, as flow/layer_rc.tcl does for the estimates.
set ::env(CORNERS) $corner
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
set scale [expr {[dict exists $corner_scale $corner] ? [dict get $corner_scale $corner] : 1.0}]
define_process_corner -ext_model_index 0 X
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/sk_flagger_$corner.spef
read_spef -corner $corner $views/sk_flagger_$corner.spef

# Timing model
# The constraints are read without their driving cells, which write_timing_model would
# count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name sk_flagger_$corner -cell_name sk_flagger $views/sk_flagger_$corner.lib
