# Long clock leaves
# Where the tree reaches a register around a macro, the route is far longer than the tree
# builder's estimate, and the edge at the clock pin slowed to over 150 ps at the typical corner.
# A first global route finds those registers, and each gets a buffer of its own beside it, ahead
# of the stage's own routing and repair.
global_route
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.12} {
    lappend slow_leaves $pin
  }
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set index 0
foreach pin $slow_leaves {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master clock_leaf_buffer_$index]
  set net [odb::dbNet_create $block clock_leaf_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 912 "clock leaf [get_full_name $pin]: buffered"
  incr index
}
global_connect
detailed_placement
# Leave the estimates as the stage found them, before its own routing
estimate_parasitics -placement
