# Clock tree stage: the project's tree, the macros' early clock and repair after the tree
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PROJECT_ROOT)/flow/clock_tree.tcl

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Enables of the gate copies
# Each copy stands at its group, so an enable now reaches up to 17 gates across a band.
# Electrical repair buffers those nets before the timing repair that follows.
estimate_parasitics -placement
repair_design_helper
detailed_placement

source $::env(PROJECT_ROOT)/flow/cts.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
