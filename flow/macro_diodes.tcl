# Antenna diodes at the macros
# check_antennas sees a macro only through its LEF's figures, not the metal and gates drawn in
# it, so a net into a macro can break the cumulative ratio of 200 in the GDS while the flow and
# sign-off pass it (make check-antenna-gds counts both). The macro's own wire takes up to 42% of
# the ratio. A diode protects a gate only from the metal that joins it, so every macro input
# with a logic driver gets one in the first row beyond its pin edge's keep-out, and every gate
# that a macro output drives gets one beside it. Tied inputs get none: their tie cell stands
# within 40 um (flow/pre_resize.tcl) and is a driver itself, and diodes on all 2,948 inputs
# would take the final utilization over the band of the floorplan check.
#
# The diodes go in before the stage's repair, since each counts against the fanout limit of 8.
# The repair can still split a pin from its diode, so afterwards they are joined again.

proc macro_diodes_insert {} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode_master eq "NULL"} {
    utl::error FLW 908 "no sg13g2_antennanp in the libraries"
  }
  set diode_width [$diode_master getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Each entry: the pin protected, its net and the diode's wanted lower left corner
  set wanted {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 909 "[$inst getName]/[[$iterm getMTerm] getName]: no pin shape"
      }
      if {$direction eq "INPUT"} {
        if {[macro_diode_driver $net] in {sg13g2_tiehi sg13g2_tielo}} continue
        # The pin edge is the macro's side nearer the pin; one row of keep-out lies beyond it
        if {$y - [$box yMin] < [$box yMax] - $y} {
          set row_y [expr {[$box yMin] - 2 * $row_height}]
        } else {
          set row_y [expr {[$box yMax] + $row_height}]
        }
        lappend wanted [list $iterm $net [expr {$x - $diode_width / 2}] $row_y]
      } elseif {$direction eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
          set gate_box [[$sink getInst] getBBox]
          lappend wanted [list $sink $net [$gate_box xMax] [$gate_box yMin]]
        }
      }
    }
  }

  set ::macro_diodes {}
  set index 0
  foreach entry $wanted {
    lassign $entry iterm net x y
    set diode [odb::dbInst_create $block $diode_master macro_diode_$index]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    lappend ::macro_diodes [list $diode $iterm]
    incr index
  }
  global_connect
  utl::info FLW 917 "macro diodes: $index inserted"
}

proc macro_diode_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc macro_diode_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc macro_diode_nets {} {
  return [lsort -unique [lmap pair $::macro_diodes {[[lindex $pair 0] findITerm A] getNet}]]
}

# After the repair: each diode back on its pin's net
# A net that this takes over the fanout limit gets copies of its driving buffer, and each
# copy takes whole groups of a pin and its diodes, from west to east.
proc macro_diodes_join {} {
  set block [ord::get_db_block]
  set protected [dict create]
  set joined 0
  foreach pair $::macro_diodes {
    lassign $pair diode iterm
    set diode_pin [$diode findITerm A]
    if {[$diode_pin getNet] ne [$iterm getNet]} {
      $diode_pin disconnect
      $diode_pin connect [$iterm getNet]
      incr joined
    }
    dict set protected [$diode getName] $iterm
  }

  set copies 0
  foreach net [macro_diode_nets] {
    set loads [macro_diode_loads $net]
    set ports [llength [$net getBTerms]]
    if {[llength $loads] + $ports <= 8} continue
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        set output [[$iterm getMTerm] getName]
      }
    }
    set inputs {}
    if {$buffer ne ""} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [llength $inputs] != 1} {
      utl::error FLW 918 "[$net getName]: [expr {[llength $loads] + $ports}] loads with the macro diodes, and no buffer drives it"
    }
    set input [lindex $inputs 0]
    set input_net [$input getNet]

    set groups [dict create]
    foreach load $loads {
      set name [[$load getInst] getName]
      set key [expr {[dict exists $protected $name] ? [dict get $protected $name] : $load}]
      dict lappend groups $key $load
    }
    set ordered {}
    dict for {key members} $groups {
      lassign [$key getAvgXY] found x y
      lappend ordered [list $x $members]
    }
    set bins [list {}]
    set size $ports
    foreach entry [lsort -integer -index 0 $ordered] {
      set members [lindex $entry 1]
      if {$size + [llength $members] > 8} {
        lappend bins {}
        set size 0
      }
      lset bins end [concat [lindex $bins end] $members]
      incr size [llength $members]
    }
    foreach bin [lrange $bins 1 end] {
      set copy [odb::dbInst_create $block [$buffer getMaster] macro_diode_buffer_$copies]
      set copy_net [odb::dbNet_create $block macro_diode_net_$copies]
      [$copy findITerm [[$input getMTerm] getName]] connect $input_net
      [$copy findITerm $output] connect $copy_net
      foreach load $bin {
        $load disconnect
        $load connect $copy_net
      }
      $copy setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
      $copy setPlacementStatus PLACED
      incr copies
    }
    set upstream [llength [macro_diode_loads $input_net]]
    if {$upstream + [llength [$input_net getBTerms]] > 8} {
      utl::error FLW 919 "[$input_net getName]: $upstream loads after copies of [$buffer getName]"
    }
  }
  if {$copies} {
    global_connect
  }
  utl::info FLW 920 "macro diodes: $joined joined again to their pins' nets, $copies buffer copies"
}

# Each diode's distance from its pin, and the loads of their nets
proc macro_diodes_report {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set worst 0.0
  set worst_pin ""
  set total 0.0
  set far 0
  set apart 0
  foreach pair $::macro_diodes {
    lassign $pair diode iterm
    set diode_pin [$diode findITerm A]
    if {[$diode_pin getNet] ne [$iterm getNet]} {
      incr apart
    }
    lassign [$diode_pin getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found px py
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($units)}]
    set total [expr {$total + $distance}]
    if {$distance > 20.0} {
      incr far
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set over {}
  foreach net [macro_diode_nets] {
    set loads [expr {[llength [macro_diode_loads $net]] + [llength [$net getBTerms]]}]
    if {$loads > 8} {
      lappend over "[$net getName] ($loads)"
    }
  }
  set count [llength $::macro_diodes]
  utl::info FLW 911 [format "macro diodes: %d, mean %.1f um from their pins, %d beyond 20 um, worst %.1f um at %s" \
    $count [expr {$count ? $total / $count : 0.0}] $far $worst $worst_pin]
  if {$apart || [llength $over] || $worst > 40.0} {
    utl::error FLW 912 [format "macro diodes: %d off their pins' nets, %d nets over 8 loads %s, worst %.1f um from %s" \
      $apart [llength $over] [lrange $over 0 4] $worst $worst_pin]
  }
}
