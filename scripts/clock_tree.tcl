# Clock tree triage of one database at one corner: openroad -exit scripts/clock_tree.tcl
# Environment: TREE_DATABASE, TREE_CORNER (slow, typ or fast), TREE_PARASITICS (placement or
# global_routing), PROJECT_ROOT

set corner $::env(TREE_CORNER)
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}]
lassign [dict get $corner_files $corner] cell_library sram_corner
define_corners $corner
read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_library.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(TREE_DATABASE)
set ::env(SIGNOFF_MODE) func
set ::env(CORNERS) $corner
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/sk_flagger.sdc
estimate_parasitics -$::env(TREE_PARASITICS)
puts "read $::env(TREE_DATABASE) at $corner, $::env(TREE_PARASITICS) parasitics"

# Sides of the middle macro row: the join of its two halves
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set boundary {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    lappend boundary [lindex [$inst getLocation] 1]
  }
}
# The south row is mirrored too, so the middle row's upper half is the higher one
set boundary [lindex [lsort -integer -unique $boundary] end]

# Register clock pins by side
set sides [dict create north {} south {}]
set slews {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  # The spare flops' clock pins are tied and have no arrival.
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  dict lappend sides [expr {$y >= $boundary ? "north" : "south"}] [get_property $pin arrival_max_rise]
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
dict for {side arrivals} $sides {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-6s %5d registers, insertion %.3f to %.3f ns, mean %.3f ns" $side [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "slowest clock pin %.1f ps at %s" [expr {1000 * [lindex $slews 0 0]}] [lindex $slews 0 1]]

# Clock nets whose driver and a sink lie on opposite sides of the middle row
set crossing 0
set buffers 0
set buffer_area 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
    set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {($driver_y >= $boundary) != ($y >= $boundary)} {
      incr crossing
      break
    }
  }
}
puts "clock nets across the middle row $crossing"
puts [format "clock buffers %d, %.0f um2" $buffers $buffer_area]
