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

# Setup margin of this stage's repair
# The global-route estimate reads the worst paths 0.3 to 0.5 ns slower than extraction. With
# the 0.2 ns margin of the other stages this stage stood 0.08 ns below the stage-margin window
# (r16d), with 0.35 ns on its edge (r16e), and a 0.45 ns margin at every stage raised sign-off
# further than the stages (r17). Only this stage repairs to more.
set ::env(SETUP_SLACK_MARGIN) 0.40
