# Metal-only change: METAL_CHANGE_PATCH applied to METAL_CHANGE_BASE, written as this variant's 6_1_fill.odb

source $::env(SCRIPTS_DIR)/util.tcl

set start_time [clock seconds]
set patch_file $::env(METAL_CHANGE_PATCH)
set base_odb $::env(METAL_CHANGE_BASE)
set step_name 6_0_metal_change

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $base_odb
set block [ord::get_db_block]

# Snapshots
proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc pin_snapshot {} {
  set pins {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}

set cells_before [cell_snapshot]
set pins_before [pin_snapshot]

# Spares and their tie cells
# A spare is spare_cNN_KIND. Its tie cells (spare_cNN_tie_*) and their nets are never edited:
# a spare input that leaves its tie net leaves the tie and its other loads as they were.
proc is_tie_cell {name} {
  return [string match spare_c*_tie_* $name]
}

proc is_spare {name} {
  return [expr {[string match spare_c* $name] && ![is_tie_cell $name]}]
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tie_cell [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Patch
# One command a line, # to the end of a line is a comment:
#   net NAME              a new net
#   connect INST PIN NET  the pin leaves its net, if any, for NET
#   disconnect INST PIN   a spare's pin leaves its net
proc patch_error {line_number message} {
  utl::error FLW 990 "$::patch_file line $line_number: $message"
}

set channel [open $patch_file]
set patch_lines [split [read $channel] \n]
close $channel

set new_nets {}
set expected {}
set line_number 0
foreach line $patch_lines {
  incr line_number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} continue
  set arguments [lrange $words 1 end]
  switch -- [lindex $words 0] {
    net {
      if {[llength $arguments] != 1} {
        patch_error $line_number "net takes one name"
      }
      set net_name [lindex $arguments 0]
      if {[$block findNet $net_name] ne "NULL" || [dict exists $new_nets $net_name]} {
        patch_error $line_number "net $net_name exists already"
      }
      dict set new_nets $net_name $line_number
    }
    connect -
    disconnect {
      set command [lindex $words 0]
      if {[llength $arguments] != ($command eq "connect" ? 3 : 2)} {
        patch_error $line_number "$command takes [expr {$command eq "connect" ? "INST PIN NET" : "INST PIN"}]"
      }
      lassign $arguments inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        patch_error $line_number "no instance $inst_name"
      }
      if {[is_tie_cell $inst_name]} {
        patch_error $line_number "$inst_name is a tie cell, which a change leaves as it is"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        patch_error $line_number "no pin $pin_name on $inst_name ([[$inst getMaster] getName])"
      }
      if {[$iterm getSigType] in {POWER GROUND}} {
        patch_error $line_number "$inst_name/$pin_name is a supply pin"
      }
      if {[dict exists $expected $inst_name/$pin_name]} {
        patch_error $line_number "$inst_name/$pin_name is named twice"
      }
      set current [$iterm getNet]
      if {$command eq "disconnect"} {
        if {![is_spare $inst_name]} {
          patch_error $line_number "$inst_name is not a spare: its pins can only move to another net"
        }
        if {$current eq "NULL"} {
          patch_error $line_number "$inst_name/$pin_name is not connected"
        }
        dict set expected $inst_name/$pin_name ""
        continue
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL" && ![dict exists $new_nets $net_name]} {
        patch_error $line_number "no net $net_name"
      }
      if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        patch_error $line_number "$net_name is a supply net"
      }
      if {$net ne "NULL" && [is_tie_net $net]} {
        patch_error $line_number "$net_name is a spare tie net, which takes no new load"
      }
      if {$current ne "NULL" && [$current getName] eq $net_name} {
        patch_error $line_number "$inst_name/$pin_name is on $net_name already"
      }
      if {![is_spare $inst_name] && $current eq "NULL"} {
        patch_error $line_number "$inst_name is not a spare and $pin_name is not connected: only a move to another net is allowed"
      }
      dict set expected $inst_name/$pin_name $net_name
    }
    create - delete - remove - move - place - resize - swap - size {
      patch_error $line_number "[lindex $words 0]: a metal-only change creates, deletes, moves and resizes no cell"
    }
    default {
      patch_error $line_number "unknown command [lindex $words 0]"
    }
  }
}
if {![dict size $expected]} {
  utl::error FLW 991 "$patch_file changes no connection"
}
dict for {net_name line_number} $new_nets {
  if {$net_name ni [dict values $expected]} {
    patch_error $line_number "new net $net_name gets no pin"
  }
}

# Wires and pin access
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

proc touches {boxes layer x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box box_layer box_x0 box_y0 box_x1 box_y1
    if {$box_layer eq $layer && $box_x0 <= $x1 && $box_x1 >= $x0 && $box_y0 <= $y1 && $box_y1 >= $y0} {
      return 1
    }
  }
  return 0
}

# On a routed database the router can find no access point for a pin of a changed net whose
# neighbours keep their wires (DRT-1231). The wires of every net within 1 um of those cells,
# up to Metal3, are then removed too, and the route runs again, up to five times.
proc nets_near_insts {insts margin layers} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
      [expr {[$box yMax] + $margin}]]
  }
  return [nets_in_boxes $boxes $layers]
}

proc nets_in_boxes {boxes layers} {
  set bin 20000
  array set grid {}
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        lappend grid($bx,$by) [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set near 0
    foreach box [wire_boxes $net] {
      lassign $box layer bx0 by0 bx1 by1
      if {[$layer getName] ni $layers} continue
      for {set gx [expr {$bx0 / $bin}]} {!$near && $gx <= $bx1 / $bin} {incr gx} {
        for {set gy [expr {$by0 / $bin}]} {!$near && $gy <= $by1 / $bin} {incr gy} {
          if {![info exists grid($gx,$gy)]} continue
          foreach area $grid($gx,$gy) {
            lassign $area x0 y0 x1 y1
            if {$bx0 <= $x1 && $bx1 >= $x0 && $by0 <= $y1 && $by1 >= $y0} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} break
    }
    if {$near} {
      lappend nets $net
    }
  }
  return $nets
}

proc route_with_access_repair {route_options} {
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_options} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set insts {}
    foreach {line inst_name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $route_log] {
      lappend insts [$::block findInst $inst_name]
    }
    if {$round > 5 || ![llength $insts]} {
      error $message
    }
    set neighbours [nets_near_insts [lsort -unique $insts] 1000 {Metal1 Metal2 Metal3}]
    utl::warn FLW 987 "access round $round: no access point for pins of [llength [lsort -unique $insts]] cells,\
      routing [llength $neighbours] nets around them again"
    foreach net $neighbours {
      odb::dbWire_destroy [$net getWire]
      dict set ::touched [$net getName] $net
    }
  }
}

# Pins that no wire of their net touches on the pin's own layer
# Some macro pins lie off the routing grid (DRT-0418), and the router reaches them without a
# wire on the pin's layer; sign-off's LVS passed them in the base. So a pin counts as open only
# where it was reached in the base, and nets with a single pin, such as a tie cell's net whose
# loads the patch took, are skipped.
proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc unreached_pins {nets} {
  set unreached {}
  dict for {net_name net} $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set boxes [wire_boxes $net]
    foreach iterm [$net getITerms] {
      set reached 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[touches $boxes $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend unreached [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      set reached 0
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[touches $boxes [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            set reached 1
          }
        }
      }
      if {!$reached} {
        lappend unreached [$bterm getName]
      }
    }
  }
  return $unreached
}

set base_unreached {}
foreach pin_name [unreached_pins [signal_nets]] {
  dict set base_unreached $pin_name 1
}
puts "pins of the base that no wire of their net touches: [dict size $base_unreached]"

# Global route, with the capacities of the global-route stage
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Connections
# The spares and their tie nets are dont_touch, which odb enforces on every connect and
# disconnect. The flag is lifted for each edit and set again after it.
set touched {}
dict for {net_name line_number} $new_nets {
  odb::dbNet_create $block $net_name
}
dict for {pin_name net_name} $expected {
  set iterm [$block findITerm $pin_name]
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
  set held {}
  foreach object [list $inst $old_net $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] $old_net
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched $net_name $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  utl::info FLW 992 "$pin_name: [expr {$old_net eq "NULL" ? "unconnected" : [$old_net getName]}] to\
    [expr {$net_name eq "" ? "unconnected" : $net_name}]"
}

# Keep-outs over the connected spare pins
# The base holds a Metal2 obstruction over each open spare pin (flow/spares.tcl), so that its
# wires keep off the pin's access points. Those over the pins that the change connects go.
set keepout_layer [[ord::get_db_tech] findLayer Metal2]
set keepouts_removed 0
dict for {pin_name net_name} $expected {
  if {$net_name eq ""} continue
  set pin_box [[$block findITerm $pin_name] getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $keepout_layer} continue
    if {[$box xMin] < [$pin_box xMax] && [$box xMax] > [$pin_box xMin]
        && [$box yMin] < [$pin_box yMax] && [$box yMax] > [$pin_box yMin]} {
      odb::dbObstruction_destroy $obstruction
      incr keepouts_removed
    }
  }
}
utl::info FLW 978 "$keepouts_removed Metal2 keep-outs removed over the connected spare pins"

# Every changed net keeps one driver, and every input of a changed cell stays connected
dict for {net_name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    utl::error FLW 993 "net $net_name is left without pins"
  }
  if {$drivers != 1} {
    utl::error FLW 994 "net $net_name has $drivers drivers and $loads loads"
  }
  if {[is_tie_net $net] && $loads == 0} {
    utl::warn FLW 995 "tie net $net_name is left without loads"
  }
}
foreach pin_name [dict keys $expected] {
  set inst [[$block findITerm $pin_name] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 996 "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}

# Fanout of the changed nets
# Without the modes' constraints the base shows misses that sign-off does not report
# (fanout14150/X with 10 loads in release 1.2), so only drivers on changed nets count.
utl::teeStringBegin
report_check_types -max_fanout -violators
set fanout_report [utl::teeStringEnd]
foreach pin_name [regexp -all -inline -line {^\S+(?=\s+\d+\s+\d+.*\(VIOLATED\))} $fanout_report] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net ne "" && [dict exists $touched [[sta::sta_to_db_net $net] getName]]} {
    utl::error FLW 997 "$pin_name: the change breaks the fanout limit"
  }
}

# Route the changed nets
set rerouted 0
dict for {net_name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets rerouted $rerouted: [lsort [dict keys $touched]]"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${step_name}_congestion.rpt

# Whole detailed route
# With METAL_CHANGE_ROUTE=all, every signal net loses its wires and the detailed router routes
# the block again from the global routes, so that the new pins get their access points with
# all the others. Kept wires left the router thousands of shorts at the six used spare flops
# that it did not repair in 64 iterations (r22). The metal and via masks are made again in
# any case, and the cells stay as they are.
set route_scope [expr {[info exists ::env(METAL_CHANGE_ROUTE)] ? $::env(METAL_CHANGE_ROUTE) : "nets"}]
if {$route_scope eq "all"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "wires removed from $cleared nets"
} elseif {$route_scope ne "nets"} {
  utl::error FLW 986 "METAL_CHANGE_ROUTE is '$route_scope', not nets or all"
}

# Antennas by layer change only
# The clusters hold no diodes and nothing may be placed. repair_antennas inserts jumpers only
# while no net in the block has detailed wires, so on this database it checks the new global
# routes and changes nothing.
if {$route_scope eq "all"} {
  # The detailed route came out up to 22% over the global route's antenna estimate (r22), and
  # this is the only point where jumpers can still be added, so the margin is 30%.
  log_cmd repair_antennas -jumper_only -ratio_margin 30
} else {
  log_cmd repair_antennas -jumper_only
}

set route_options {}
append_env_var route_options dbProcessNode -db_process_node 1
append_env_var route_options OR_SEED -or_seed 1
append_env_var route_options OR_K -or_k 1
append_env_var route_options VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_options VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_options DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_options REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_options DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_options -verbose 1 -drc_report_iter_step 5 -output_drc $::env(REPORTS_DIR)/${step_name}_drc.rpt
route_with_access_repair $route_options

# Antennas after the detailed route
# The router also rips up and redraws neighbours of the changed nets, and one of those can
# come back over the antenna ratio (net14201 of the release 1.2 database, 239.9 on Metal3
# against 200), and the whole route draws some nets over it that the base's wires were not.
# A metal-only change can add no diode, so each faulty net is first routed again alone with
# its long runs on the faulty layer lifted two layers up (lift round, below). A net that that
# leaves faulty is routed again with the nets around its cells, no higher than its guides' top
# layer, and then with the nets around its driver and gates and another seed of the router's
# search order, up to twice, each followed by a lift round. Alone, from its own guides and
# with the same seed, a net drew the same wires again, and so did a whole route with another
# seed (r22). A fault that is left is reported and does not stop the stage: sign-off's
# antenna check judges it.
set antenna_report $::env(REPORTS_DIR)/${step_name}_antennas.log

proc options_with_seed {options seed} {
  set result {}
  set skip 0
  foreach word $options {
    if {$skip} {
      set skip 0
      continue
    }
    if {$word eq "-or_seed"} {
      set skip 1
      continue
    }
    lappend result $word
  }
  return [concat $result [list -or_seed $seed]]
}

proc antenna_report_nets {} {
  set channel [open $::antenna_report]
  set report [read $channel]
  close $channel
  set nets {}
  foreach {line net_name} [regexp -all -inline -line {^Net: (\S+)} $report] {
    lappend nets [$::block findNet $net_name]
  }
  return [list $nets $report]
}

proc top_guide_layer {net} {
  set top ""
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
      set top $layer
    }
  }
  return $top
}

# Faulty layers of each net in the antenna report
proc antenna_fault_layers {} {
  set channel [open $::antenna_report]
  set report [read $channel]
  close $channel
  set faults {}
  set net_name ""
  set layer_name ""
  foreach line [split $report "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s*Layer: (\S+)} $line -> layer_name]} continue
    if {[string match "*(VIOLATED)*" $line]} {
      if {$net_name eq "" || $layer_name eq ""} {
        utl::error FLW 982 "antenna report: a violation without its net or layer"
      }
      dict set faults $net_name $layer_name 1
    }
  }
  return $faults
}

proc routing_layer_at {level} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
      return $layer
    }
  }
  return ""
}

proc add_guide {net layer via_layer x0 y0 x1 y1 term jumper} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
  if {$jumper} {
    $guide setIsJumper 1
  }
}

# Lifting a run
# A guide run of more than three routing cells on a faulty layer moves two layers up, to the
# next layer of the same direction, with the run's layer and the one between kept in its two
# end cells for the vias. The gates then see only short stubs on the faulty layer, and the
# run joins the driver's via stack on its own layer. Runs whose lift would pass the top routing
# layer stay. Returns the number of runs lifted.
proc lift_guide_runs {net fault_layers} {
  set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isConnectedToTerm] [$guide isJumper] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Every guide is at least one routing cell wide
  set gcell ""
  foreach guide $guides {
    lassign $guide layer via_layer term jumper x0 y0 x1 y1
    set side [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$gcell eq "" || $side < $gcell} {
      set gcell $side
    }
  }
  set lifted 0
  set new_guides {}
  foreach guide $guides {
    lassign $guide layer via_layer term jumper x0 y0 x1 y1
    set level [$layer getRoutingLevel]
    if {[$layer getName] in $fault_layers && $layer eq $via_layer && !$term && $level + 2 <= $top_level
        && max($x1 - $x0, $y1 - $y0) > 3 * $gcell} {
      set middle [routing_layer_at [expr {$level + 1}]]
      set upper [routing_layer_at [expr {$level + 2}]]
      lappend new_guides [list $upper $upper 0 $jumper $x0 $y0 $x1 $y1]
      if {[$layer getDirection] eq "VERTICAL"} {
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
      } else {
        set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
      }
      foreach end $ends {
        lappend new_guides [concat [list $layer $middle 0 0] $end] [concat [list $middle $upper 0 0] $end]
      }
      incr lifted
    } else {
      lappend new_guides $guide
    }
  }
  if {$lifted} {
    $net clearGuides
    foreach guide $new_guides {
      lassign $guide layer via_layer term jumper x0 y0 x1 y1
      add_guide $net $layer $via_layer $x0 $y0 $x1 $y1 $term $jumper
    }
  }
  return $lifted
}

# Lift round: every faulty net with a run to lift is routed again alone, from its lifted
# guides. On r23's database this cleared all three nets left by the rounds below
# (scan_out_1_south_net, net13255 and net15786, each over the ratio on a long Metal2 run that
# met its driver only through a jog above), with no routing violation. Returns the faults left.
proc lift_round {route_options} {
  set violations [check_antennas -report_file $::antenna_report]
  if {!$violations} {
    return 0
  }
  set rerouted {}
  dict for {net_name layers} [antenna_fault_layers] {
    set net [$::block findNet $net_name]
    set lifted [lift_guide_runs $net [dict keys $layers]]
    if {$lifted} {
      lappend rerouted $net_name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::touched $net_name $net
    }
  }
  if {![llength $rerouted]} {
    return $violations
  }
  utl::warn FLW 981 "antenna: routing $rerouted again alone, with their long runs on faulty layers two layers up"
  route_with_access_repair $route_options
  return [check_antennas -report_file $::antenna_report]
}

proc repair_antennas_by_route {route_options first_seed} {
  set violations [lift_round $route_options]

  # First round: each net with the nets around its driver and gates, no higher than its own
  # global route. A jog on a layer above the net's guides, next to the driver, left a long
  # run below it joined to the driver only through that jog (scan_out_1_south_net in r22:
  # Metal3 over a 330 um Metal2 run), because the nets drawn first had taken the tracks of the
  # direct join. Within the guides' layers the run meets its driver on its own layer.
  if {$violations} {
    lassign [antenna_report_nets] nets report
    set groups {}
    foreach net $nets {
      set top [top_guide_layer $net]
      if {$top ne ""} {
        dict lappend groups [$top getName] $net
      }
    }
    dict for {top group} $groups {
      set insts {}
      foreach net $group {
        foreach iterm [$net getITerms] {
          lappend insts [$iterm getInst]
        }
      }
      set rerouted [lsort -unique [concat $group [nets_near_insts [lsort -unique $insts] 3000 {Metal1 Metal2 Metal3 Metal4}]]]
      utl::warn FLW 984 "antenna: routing [lmap net $group {$net getName}] again up to $top, with [llength $rerouted]\
        nets around their cells"
      foreach net $rerouted {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set ::touched [$net getName] $net
      }
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top
      route_with_access_repair $route_options
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
    set violations [lift_round $route_options]
  }

  for {set round 1} {$violations && $round <= 2} {incr round} {
    lassign [antenna_report_nets] antenna_nets report
    set insts {}
    foreach net $antenna_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend insts [$iterm getInst]
        }
      }
    }
    foreach {line inst_name} [regexp -all -inline -line {^\s*Pin:\s+(\S+)/\S+} $report] {
      lappend insts [$::block findInst $inst_name]
    }
    # The fault comes from the way the net reaches its driver or its gates, so the wires of
    # the nets within 3 um of those cells go too, and the net can take another layer there.
    set nets [concat [nets_near_insts $insts 3000 {Metal1 Metal2 Metal3 Metal4}] $antenna_nets]
    set seed [expr {$first_seed + $round}]
    utl::warn FLW 988 "antenna round $round: routing [lmap net $antenna_nets {$net getName}] again with seed\
      $seed, with [llength $nets] nets around their drivers and gates"
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::touched [$net getName] $net
    }
    route_with_access_repair [options_with_seed $route_options $seed]
    set violations [lift_round $route_options]
  }
  return $violations
}

set antenna_violations [repair_antennas_by_route $route_options 1]
set route_violations [drt::detailed_route_num_drvs]
puts "antenna violations $antenna_violations"
puts "routing violations $route_violations"

# Pins that the new wires miss
# The router counts no open. On the trial build it left A_DOUT[62] of u_pyramid.u_pyr_b.u_macro,
# one of that macro's 157 pins off the routing grid (DRT-0418), without a wire and reported no
# violation. Every pin of a changed net must therefore touch a shape of its wire on the pin's
# own layer.
set checked $touched
if {$route_scope eq "all"} {
  set checked [signal_nets]
}
set open_pins {}
set base_open_pins {}
foreach pin_name [unreached_pins $checked] {
  if {[dict exists $base_unreached $pin_name]} {
    lappend base_open_pins $pin_name
  } else {
    lappend open_pins $pin_name
  }
}
puts "pins that no wire of their net touches, as in the base, not counted: [llength $base_open_pins] $base_open_pins"
puts "open pins on routed nets [llength $open_pins] $open_pins"

# Nothing placed, moved or resized, and only the patch's connections changed
set cells_after [cell_snapshot]
set cell_changes 0
dict for {inst_name cell} $cells_before {
  if {![dict exists $cells_after $inst_name]} {
    utl::warn FLW 998 "$inst_name removed"
    incr cell_changes
  } elseif {[dict get $cells_after $inst_name] ne $cell} {
    utl::warn FLW 998 "$inst_name changed from $cell to [dict get $cells_after $inst_name]"
    incr cell_changes
  }
}
dict for {inst_name cell} $cells_after {
  if {![dict exists $cells_before $inst_name]} {
    utl::warn FLW 998 "$inst_name added"
    incr cell_changes
  }
}
set pins_after [pin_snapshot]
set pin_changes 0
dict for {pin_name net_name} $pins_after {
  if {![dict exists $pins_before $pin_name]} continue
  set planned [expr {[dict exists $expected $pin_name] ? [dict get $expected $pin_name] : [dict get $pins_before $pin_name]}]
  if {$net_name ne $planned} {
    utl::warn FLW 999 "$pin_name is on '$net_name', the patch gives '$planned'"
    incr pin_changes
  }
}
puts "cells added, removed, moved or resized $cell_changes"
puts "pins off the patch $pin_changes"

if {$antenna_violations} {
  utl::warn FLW 983 "$antenna_violations nets break the antenna rules, see $antenna_report"
}
if {$cell_changes || $pin_changes || $route_violations || [llength $open_pins] || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/${step_name}-failed.odb
  utl::error FLW 989 "metal change failed: $cell_changes cells changed, $pin_changes pins off the patch,\
    $antenna_violations antenna and $route_violations routing violations, [llength $open_pins] open pins"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {6_1_fill.sdc 6_final.sdc} {
  file copy -force [file rootname $base_odb].sdc $::env(RESULTS_DIR)/$sdc
}
puts "metal change routed in [expr {[clock seconds] - $start_time}] s"
