# Clock nets split by band, ahead of the tree
# The middle macro row parts the registers into a north and a south side. The tree builder
# lays one H-tree over all the sinks of a clock net and then moves every buffer that lands on
# a macro to the nearest free site, which can be across the row from its cluster: in r6 a leaf
# buffer south of the row clocked registers north of it. Here each clock net with sinks on
# both sides gets one buffer a side, at the centre of that side's sinks, so that the tree
# builder grows a separate tree in each band. The macros stay on the clock port's net for the
# early taps of flow/cts.tcl, and a clock gate moves to the side of most of its registers.
package require json

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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
utl::info FLW 920 "clock bands: sides part at y [format %.2f [expr {double($::band_boundary) / $units}]] um"

proc sink_side {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {$y >= $::band_boundary ? "north" : "south"}]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getMaster] eq "" } continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend sinks $iterm
  }
  return $sinks
}

set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $inst
  }
}

# One clock gate a side
# A gate with registers on both sides gets a copy on the smaller side, with the same clock and
# its own side's enable and test enable. A gate stands halfway between the centre of its
# registers and its enable driver, when that driver is on the same side. At the centre alone,
# the enable of the timestamp history's gate ran a millimetre and missed the gating check by
# 0.2 ns at global route in r12.
proc place_at_centre {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set enable [$inst findITerm GATE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set driver [[$enable getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found driver_x driver_y
      if {($driver_y >= $::band_boundary) == ($y >= $::band_boundary)} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A net that flow/bands.py carries across the middle row has a copy on the far side, named
# after it with the side appended. A gate's copy takes its enables from its own side. Repair
# may have put buffers behind the far copy, so the search walks back through them.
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
  utl::warn FLW 923 "net [$start getName] of a clock gate copied to the $side side has no copy there"
  return $start
}

foreach gate $clock_gates {
  set output [[$gate findITerm GCLK] getNet]
  set sides [dict create north {} south {}]
  foreach iterm [clock_sinks $output] {
    dict lappend sides [sink_side $iterm] $iterm
  }
  set north [dict get $sides north]
  set south [dict get $sides south]
  utl::info FLW 921 "clock gate [$gate getName]: [llength $north] registers north, [llength $south] south"
  if {[llength $north] >= [llength $south]} {
    lassign [list $north $south south] kept moved side
  } else {
    lassign [list $south $north north] kept moved side
  }
  place_at_centre $gate $kept
  if {![llength $moved]} continue

  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$side]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [side_net [[$gate findITerm $pin] getNet] $side]
  }
  [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
  set copy_net [odb::dbNet_create $block [$output getName]_$side]
  $copy_net setSigType CLOCK
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  [$copy findITerm GCLK] connect $copy_net
  place_at_centre $copy $moved
}

# One buffer a side
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set nets [list [[$block findBTerm clk] getNet]]
set index 0
foreach net $nets {
  set sides [dict create]
  foreach iterm [clock_sinks $net] {
    dict lappend sides [sink_side $iterm] $iterm
  }
  if {[dict size $sides] < 2} continue
  dict for {side sinks} $sides {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $buffer_master clock_band_buffer_$index]
    set band_net [odb::dbNet_create $block clock_band_$index]
    $band_net setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $band_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $band_net
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 922 "clock net [$net getName]: [llength $sinks] sinks $side behind [$buffer getName]"
    incr index
  }
}
global_connect

# Enables of the moved clock gates
# A gate at the centre of its registers can stand a millimetre from its enable driver: in r12
# an o21ai_1 drove 244 fF with a 3.6 ns slew into the timestamp history's gate, and the setup
# repair after the tree did not take that net on. Electrical repair here sizes and buffers
# such nets before the tree is built.
estimate_parasitics -placement
repair_design_helper
detailed_placement
