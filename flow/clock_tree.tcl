# Register clock tree of sk_flagger
# The stock tree builder lays a binary H-tree over each clock net. Under the statistics gate,
# with about 1,100 registers across the north band, that took eight levels of buffers, and the
# builder then padded every shallower branch to match it (r15: 3.55 ns of mean insertion at
# slow). This tree is built from the registers upwards instead. Registers are clustered by
# place, seven to a leaf buffer, leaves eight to a group, and groups eight to a node of the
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
  # A leaf drives seven registers, so that a metal-only change can clock a spare flop from
  # the leaf of the register that it copies without passing Liberty's fanout limit of 8.
  foreach leaf [partition $points 7] {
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
# A buf_4 leaf drives seven registers within a few tens of microns at half the power of a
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

# Test enables of the gates
# A gate copy took scan_en from the first scan-enable net found on its side, so in r18 one
# copy hung on the pin's own net 1.26 mm away and others sat up to 13 buffers deep in the scan
# flops' nets. Every gate's SCE now has a tree of its own from the scan_en pin, with a repeater
# for every 400 um beyond the first. The north branch goes up the west channel, whose wire from
# mouth to mouth cannot be shorter than the middle row, about 450 um.
set ::enable_reach [expr {400 * $units}]
set ::enable_index 0
set enable_port_net [[$block findBTerm scan_en] getNet]

proc add_enable_buffer {kind master x y sinks} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] test_enable_${kind}_$::enable_index]
  set net [odb::dbNet_create $block test_enable_${kind}_net_$::enable_index]
  incr ::enable_index
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  place $inst $x $y
  lappend ::enable_buffers $inst
  return [list [$inst findITerm A] $x $y]
}

# Repeaters from a node back to its driver at x y, set on the straight line as on the trunk
proc repeat_toward {node x y} {
  lassign $node pin node_x node_y
  set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
  set stages [expr {int(ceil(double($distance) / $::enable_reach)) - 1}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    lassign [free_point [expr {round($x + ($node_x - $x) * $fraction)}] \
      [expr {round($y + ($node_y - $y) * $fraction)}]] repeater_x repeater_y
    set node [add_enable_buffer repeater sg13g2_buf_4 $repeater_x $repeater_y [list [lindex $node 0]]]
  }
  return $node
}

# A leaf cluster wider than the reach is halved again
proc enable_clusters {points capacity} {
  set clusters {}
  foreach cluster [partition $points $capacity] {
    lassign [centre $cluster] x y
    set reach 0
    foreach point $cluster {
      set reach [expr {max($reach, abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y))}]
    }
    if {$reach > $::enable_reach && [llength $cluster] > 1} {
      lappend clusters {*}[enable_clusters $cluster [expr {([llength $cluster] + 1) / 2}]]
    } else {
      lappend clusters $cluster
    }
  }
  return $clusters
}

proc enable_level {clusters kind master} {
  set nodes {}
  foreach cluster $clusters {
    lassign [centre $cluster] x y
    set sinks [lmap point $cluster {lindex [repeat_toward $point $x $y] 0}]
    lappend nodes [add_enable_buffer $kind $master $x $y $sinks]
  }
  return $nodes
}

# A net that reaches back to the scan_en pin through buffers only
proc from_scan_en {net} {
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set enable_pins [dict create north {} south {}]
set enable_old_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set iterm [$inst findITerm SCE]
  if {![from_scan_en [$iterm getNet]]} continue
  lappend enable_old_nets [[$iterm getNet] getName]
  lassign [$iterm getAvgXY] found x y
  dict lappend enable_pins [side_of $y] [list $iterm $x $y]
}

# Entries: the pin buffer for the south side, the north mouth of the west channel for the north
set enable_pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
lassign [free_point [expr {([$enable_pin_box xMin] + [$enable_pin_box xMax]) / 2}] [$core yMin]] enable_x enable_y
set mouths [dict get $floorplan placement mouths]
lassign [dict get $floorplan placement channels west] channel_left channel_right
set channel_x [expr {round(($channel_left + $channel_right) / 2 * $units)}]
set north_y [expr {round([lindex [dict get $mouths west_north] 1] * $units)}]
set south_y [expr {round([lindex [dict get $mouths west_south] 3] * $units)}]
set entries [dict create south [list $enable_x $enable_y] north [list $channel_x $north_y]]

# Leaves of up to six gates, then nodes of up to four
# Global routing put three antenna diodes on one leaf net of eight gates in a trial, which
# broke Liberty's fanout limit of 8, so a leaf leaves room for two or three.
# A side's root stands at its node nearest the entry rather than at the centre, so that the
# near gates are not reached through the far end of the band.
set ::enable_buffers {}
set enable_roots [dict create]
dict for {side points} $enable_pins {
  if {![llength $points]} continue
  set nodes [enable_level [enable_clusters $points 6] leaf sg13g2_buf_2]
  while {[llength $nodes] > 4} {
    set nodes [enable_level [partition $nodes 4] node sg13g2_buf_4]
  }
  if {[llength $nodes] > 1} {
    lassign [dict get $entries $side] entry_x entry_y
    set distances [lmap node $nodes {expr {abs([lindex $node 1] - $entry_x) + abs([lindex $node 2] - $entry_y)}}]
    lassign [lindex $nodes [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]] pin x y
    set sinks [lmap node $nodes {lindex [repeat_toward $node $x $y] 0}]
    set nodes [list [add_enable_buffer node sg13g2_buf_4 $x $y $sinks]]
  }
  dict set enable_roots $side [lindex $nodes 0]
}

# Trunks from the pin buffer, the north one through both mouths of the west channel
set trunk_heads {}
dict for {side root} $enable_roots {
  if {$side eq "north"} {
    set root [repeat_toward $root $channel_x $north_y]
    set root [add_enable_buffer mouth sg13g2_buf_4 $channel_x $north_y [list [lindex $root 0]]]
    set root [add_enable_buffer mouth sg13g2_buf_8 $channel_x $south_y [list [lindex $root 0]]]
  }
  lappend trunk_heads [lindex [repeat_toward $root $enable_x $enable_y] 0]
}
set enable_root [add_enable_buffer root sg13g2_buf_8 $enable_x $enable_y $trunk_heads]
[lindex $enable_root 0] connect $enable_port_net

# Scan-enable buffers that drove only gates
set removed 0
foreach name [lsort -unique $enable_old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} break
    set net [[$inst findITerm A] getNet]
    odb::dbNet_destroy [$driver getNet]
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Enable buffer size
# Each buffer grows until its sinks see at most 0.2 ns of slew at slow.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set grown 0
  foreach inst $::enable_buffers {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$worst > 0.2 && $size < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
      incr grown
    }
  }
  if {!$grown} break
}

set longest 0
foreach inst $::enable_buffers {
  lassign [[$inst findITerm X] getAvgXY] found driver_x driver_y
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    set longest [expr {max($longest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
}
utl::info FLW 947 "test enables: [llength [concat {*}[dict values $enable_pins]]] gates on\
  [llength $::enable_buffers] buffers, longest wire [format %.0f [expr {double($longest) / $units}]] um,\
  $removed scan-enable buffers removed"
