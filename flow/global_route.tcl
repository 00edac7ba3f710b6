# Global routing capacity by layer
# Metal2 carries most pin access, and crowding it slows detailed routing, so it gets the
# largest reduction. The placer keeps the flat figure of flow/fastroute.tcl.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15


# Channel wires free
# The wire between the two buffers of a channel pair is held through placement and the tree.
# Antenna repair must be able to put a diode on it (ODB-0373 on scan_out_7_channel in r12).
# The spares' tie nets stay held.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ![string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
    incr released
  }
}
utl::info FLW 934 "channel wires: $released released"

source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl
macro_diodes_insert

# Repair before routing, with the placement estimate
# The global-route estimate joins every pin to the centre of its routing cell, so it reads
# each gate of the worst paths about 6% slower than extraction. On r30's final database it
# put u_accumulate.integral_write[20] at 9.369 ns against 8.770 ns extracted, while the
# placement estimate gave 8.667 ns; over the 200 worst paths the two stand at +8.74% and
# +2.98%. Repair against the global-route estimate lifted paths that sign-off already finds
# fast, and sign-off's WNS rose 0.5 ns over every stage's. The flow's own repair after global
# routing is skipped (SKIP_INCREMENTAL_REPAIR), and this stage repairs here instead, to the
# tree stage's margin. A larger one (0.30 ns, run r31) lifted the pyramid paths above
# integral_write[20], whose wires through channel_42 the placement estimate reads 0.1 ns
# faster than extraction, so the stage came out more optimistic than sign-off.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
macro_diodes_join
detailed_placement
utl::info FLW 936 "Placement violations after the repair before routing [check_placement -verbose]."
macro_diodes_report
