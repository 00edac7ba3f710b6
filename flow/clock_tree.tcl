# Register clock tree of sk_flagger
# The stock tree builder lays a binary H-tree over each clock net. Under the statistics gate,
# with about 1,100 registers across the north band, that took eight levels of buffers, and the
# builder then padded every shallower branch to match it (r15: 3.55 ns of mean insertion at
# slow). This tree is built from the registers upwards instead. Registers are clustered by
# place, eight to a leaf buffer, leaves eight to a group, and groups eight to a node of the
# level above, so every register of a side lies the same number of stages below its root. A
# gated group has its own copy of the clock gate at its centre, so that no gate drives
# registers spread over a band.
package require json

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_port_net [[$block findBTerm clk] getNet]
$clock_port_net setSigType CLOCK

# Side boundary: the join of the middle row's two halves
set handle [open $::env(FLOW_BUILD)/floorplan.json]
set floorplan [json::json2dict [read $handle]]
close $handle
set ::band_boundary {}
dict for {role macro} [dict get $floorplan macros] {
  if {[dict get $macro row] eq "middle_upper"} {
    lappend ::band_boundary [dict get $macro y]
  }
}
set ::band_boundary [expr {round([tcl::mathfunc::min {*}$::band_boundary] * $units)}]

# Macro outlines, which no tree cell may stand on
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set ::core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc inside_macro {x y margin} {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin} {
      return $box
    }
  }
  return {}
}

# The nearest point beside a macro that a point falls on, clear of every macro by the margin
proc free_point {x y} {
  set margin [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set box [inside_macro $x $y 0]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x_min y_min x_max y_max
  lassign $::core_box core_x_min core_y_min core_x_max core_y_max
  set moves [list \
    [list [expr {$x - $x_min + $margin}] [expr {$x_min - $margin}] $y] \
    [list [expr {$x_max - $x + $margin}] [expr {$x_max + $margin}] $y] \
    [list [expr {$y - $y_min + $margin}] $x [expr {$y_min - $margin}]] \
    [list [expr {$y_max - $y + $margin}] $x [expr {$y_max + $margin}]]]
  foreach move [lsort -real -index 0 $moves] {
    lassign $move distance new_x new_y
    if {$new_x < $core_x_min || $new_x > $core_x_max || $new_y < $core_y_min || $new_y > $core_y_max} continue
    if {[inside_macro $new_x $new_y $margin] eq ""} {
      return [list $new_x $new_y]
    }
  }
  return [list $x $y]
}

proc side_of {y} {
  return [expr {$y >= $::band_boundary ? "north" : "south"}]
}

# Recursive bisection
# Points are {object x y}. Each cut runs across the longer side of their box and gives each
# half a share of the parts, so that no part holds more than the capacity.
proc partition {points capacity} {
  set count [llength $points]
  if {$count <= $capacity} {
    return [list $points]
  }
  set parts [expr {($count + $capacity - 1) / $capacity}]
  set first_parts [expr {$parts / 2}]
  set first_count [expr {($count * $first_parts + $parts - 1) / $parts}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  return [concat [partition [lrange $sorted 0 $first_count-1] $capacity] \
    [partition [lrange $sorted $first_count end] $capacity]]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [free_point [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A buffer at x y driving the given input pins; returns its input pin as a point
set ::tree_index 0
proc add_buffer {kind master x y sinks} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_${kind}_$::tree_index]
  set net [odb::dbNet_create $block clock_${kind}_net_$::tree_index]
  incr ::tree_index
  $net setSigType CLOCK
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  place $inst $x $y
  return [list [$inst findITerm A] $x $y]
}

# A net that flow/bands.py carries across the middle row has a copy on the far side, named
# after it with the side appended. Repair may have put buffers behind the far copy, so the
# search walks back through them.
proc side_net {net side} {
  set other [expr {$side eq "north" ? "south" : "north"}]
  set block [ord::get_db_block]
  set start $net
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set name [$net getName]
    set far [$block findNet ${name}_$side]
    if {$far ne "NULL"} {
      return $far
    }
    if {[string match *_$other $name]} {
      set original [$block findNet [string range $name 0 end-[string length _$other]]]
      if {$original ne "NULL"} {
        return $original
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $start
}

proc register_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  return $points
}

# Registers by clock source and side
set sources [dict create]
foreach point [register_points $clock_port_net] {
  dict lappend sources [list {} [side_of [lindex $point 2]]] $point
}
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $inst
    foreach point [register_points [[$inst findITerm GCLK] getNet]] {
      dict lappend sources [list $inst [side_of [lindex $point 2]]] $point
    }
  }
}

# Leaves and groups
# A gated group's buffer stands beside its gate copy, since the gate's output is weak. The
# first group of a gate on the gate's own side keeps the original gate.
set group_nodes [dict create north {} south {}]
set group_registers {}
set leaf_buffers {}
set gate_used [dict create]
set copy_index 0
set leaf_count 0
dict for {source points} $sources {
  lassign $source gate side
  set leaf_nodes {}
  foreach leaf [partition $points 8] {
    lassign [centre $leaf] x y
    set node [add_buffer leaf sg13g2_buf_4 $x $y [lmap point $leaf {lindex $point 0}]]
    lappend leaf_nodes $node
    lappend leaf_buffers [[lindex $node 0] getInst]
    incr leaf_count
  }
  foreach group [partition $leaf_nodes 8] {
    lassign [centre $group] x y
    set driver [add_buffer group sg13g2_buf_8 $x $y [lmap point $group {lindex $point 0}]]
    set registers {}
    foreach point $group {
      foreach iterm [[[[[lindex $point 0] getInst] findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {$gate eq ""} {
      dict lappend group_nodes $side $driver
      lappend group_registers [list [lindex $driver 0] $side $registers]
      continue
    }
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    if {![dict exists $gate_used $gate] && [side_of $gate_y] eq $side} {
      set copy $gate
      dict set gate_used $gate 1
      set output [[$gate findITerm GCLK] getNet]
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copy_index]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [side_net [[$gate findITerm $pin] getNet] $side]
      }
      set output [odb::dbNet_create $block [$gate getName]_copy_net_$copy_index]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      incr copy_index
    }
    [lindex $driver 0] disconnect
    [lindex $driver 0] connect $output
    place $copy [expr {$x - 6 * $units}] $y
    dict lappend group_nodes $side [list [$copy findITerm CLK] $x $y]
    lappend group_registers [list [$copy findITerm CLK] $side $registers]
  }
}
utl::info FLW 940 "clock tree: $leaf_count leaves, [llength [dict get $group_nodes north]] groups north and\
  [llength [dict get $group_nodes south]] south, $copy_index gate copies"

# A gate whose registers all went to copies has no load left
foreach gate $clock_gates {
  if {![dict exists $gate_used $gate]} {
    set output [[$gate findITerm GCLK] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] <= 1} {
      odb::dbNet_destroy $output
      odb::dbInst_destroy $gate
    }
  }
}

# Levels above the groups, eight nodes to a buffer, up to one root a side
set roots [dict create]
set depths [dict create]
dict for {side nodes} $group_nodes {
  set level 0
  while {[llength $nodes] > 1 || $level == 0} {
    incr level
    set next {}
    foreach cluster [partition $nodes 8] {
      lassign [centre $cluster] x y
      lappend next [add_buffer level$level sg13g2_buf_16 $x $y [lmap point $cluster {lindex $point 0}]]
    }
    set nodes $next
  }
  dict set roots $side [lindex $nodes 0]
  dict set depths $side $level
}

# Both sides get the same number of stages
set deepest [tcl::mathfunc::max {*}[dict values $depths]]
dict for {side root} $roots {
  for {set level [dict get $depths $side]} {$level < $deepest} {incr level} {
    lassign $root pin x y
    set root [add_buffer level[expr {$level + 1}] sg13g2_buf_16 $x $y [list $pin]]
  }
  dict set roots $side $root
  utl::info FLW 941 "clock tree: $side root at [format {%.1f %.1f} [expr {double([lindex $root 1]) / $units}]\
    [expr {double([lindex $root 2]) / $units}]] um"
}

# Trunk
# The clock pin lies at the south mouth of the west channel. Its buffer drives the side roots,
# through a repeater for every 800 um beyond the first, set on the straight line and moved
# off any macro that it falls on.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lassign [free_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]] trunk_x trunk_y
set trunk_sinks {}
dict for {side root} $roots {
  lassign $root pin x y
  set distance [expr {(abs($x - $trunk_x) + abs($y - $trunk_y)) / double($units)}]
  set stages [expr {int(ceil($distance / 800.0)) - 1}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    lassign [free_point [expr {round($trunk_x + ($x - $trunk_x) * $fraction)}] \
      [expr {round($trunk_y + ($y - $trunk_y) * $fraction)}]] repeater_x repeater_y
    set root [add_buffer trunk sg13g2_buf_16 $repeater_x $repeater_y [list [lindex $root 0]]]
  }
  lappend trunk_sinks [lindex $root 0]
  utl::info FLW 942 "clock tree: $side root [format %.0f $distance] um from the clock pin, $stages repeaters"
}

# Macro feeds
# The macros' clock pins must lead the registers by about 1.16 ns at slow. The register
# tree's early nodes are few and far from most macros, so the trunk also feeds a buffer at
# the centre of each group of up to four macros, and that a chain of three buffers beside each
# macro's clock pin. flow/cts.tcl offers a macro the outputs of its own chain as taps, about
# 0.1 ns apart at slow.
set macro_points {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      lappend macro_points [list $inst $x $y]
      break
    }
  }
}
set feeds 0
foreach group [partition $macro_points 4] {
  set chains {}
  foreach point $group {
    lassign [free_point [lindex $point 1] [lindex $point 2]] x y
    set kind macro_chain_[[lindex $point 0] getName]
    set node [add_buffer $kind sg13g2_buf_8 $x $y {}]
    for {set stage 1} {$stage < 3} {incr stage} {
      set node [add_buffer $kind sg13g2_buf_8 $x $y [list [lindex $node 0]]]
    }
    lappend chains [lindex $node 0]
  }
  lassign [centre $group] x y
  lappend trunk_sinks [lindex [add_buffer macro_feed sg13g2_buf_16 $x $y $chains] 0]
  incr feeds
}
utl::info FLW 945 "clock tree: [llength $macro_points] macros fed in $feeds groups"

set trunk [add_buffer trunk sg13g2_buf_16 $trunk_x $trunk_y $trunk_sinks]
[lindex $trunk 0] connect $clock_port_net

# Balance
# The south side has a tenth of the registers and a shorter trunk, and a gated group passes
# its gate where an ungated one does not. Each side, and then each group, that is early on
# the mean clock arrival of its registers at slow gets a buffer ahead of its root or its
# group node, as often as that brings it closer to the latest.
proc insert_before {pin master} {
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set node [add_buffer pad $master $x $y [list $pin]]
  [lindex $node 0] connect $net
  return $node
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set_propagated_clock [all_clocks]

# Leaf size
# A buf_4 leaf drives eight registers within a few tens of microns at half the power of a
# buf_8. Where a cluster is spread wider, its clock pins would pass 150 ps at typical (r16:
# 164 ps on the egress timestamp registers), so a leaf whose pins see more than 0.16 ns at
# slow, about 0.1 ns at typical, becomes a buf_8.
estimate_parasitics -placement
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set resized 0
foreach leaf $leaf_buffers {
  set worst 0.0
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > 0.16} {
    $leaf swapMaster $strong
    incr resized
  }
}
utl::info FLW 946 "clock tree: $resized of [llength $leaf_buffers] leaves made buf_8 for the clock-pin slew"

set side_registers [dict create north {} south {}]
foreach record $group_registers {
  lassign $record pin side registers
  dict lappend side_registers $side {*}$registers
}
set pads 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set means [dict map {side registers} $side_registers {mean_arrival $registers}]
  set early [lindex [lsort -real -stride 2 -index 1 $means] 0]
  set gap [expr {abs([dict get $means north] - [dict get $means south])}]
  if {$gap < 0.1} break
  insert_before [lindex [dict get $roots $early] 0] sg13g2_buf_4
  incr pads
}
utl::info FLW 943 "clock tree: sides' mean arrivals [format {%.3f and %.3f} [dict get $means north] [dict get $means south]] ns\
  at slow after $pads root buffers"

set group_pads 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach record $group_registers {
    lappend means [mean_arrival [lindex $record 2]]
  }
  set latest [tcl::mathfunc::max {*}$means]
  set padded 0
  foreach record $group_registers mean $means {
    if {$mean < $latest - 0.12} {
      insert_before [lindex $record 0] sg13g2_buf_2
      incr padded
    }
  }
  incr group_pads $padded
  if {!$padded} break
}
utl::info FLW 944 "clock tree: group means [format {%.3f to %.3f} [tcl::mathfunc::min {*}$means] $latest] ns at slow\
  after $group_pads group buffers"
