# Wire R and C per routing layer, from the kit's OpenRCX rules, for placement and global-route estimates

proc rcx_tables {path} {
  set tables {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Metal (\d+) (RESOVER \d+|OVER \d+ UNDER \d+|OVER \d+|UNDER \d+)$} $line -> level pattern]} {
      set key "$level $pattern"
      set rows {}
      continue
    }
    if {![info exists key]} continue
    if {[regexp {^DIST count \d+ width ([\d.]+)} $line -> width]} {
      dict set tables $key width $width
    } elseif {$line eq "END DIST"} {
      dict set tables $key rows $rows
      unset key
    } elseif {[llength $line] == 4} {
      lappend rows $line
    }
  }
  close $channel
  return $tables
}

# Total capacitance a um of a wire with a neighbour on each side at this spacing
proc rcx_capacitance {rows spacing} {
  set below [lindex $rows 0]
  foreach row $rows {
    lassign $row distance coupling ground
    if {$distance >= $spacing} {
      lassign $below low_distance low_coupling low_ground
      set low [expr {2 * $low_coupling + $low_ground}]
      set high [expr {2 * $coupling + $ground}]
      if {$distance == $low_distance} { return $high }
      return [expr {$low + ($high - $low) * ($spacing - $low_distance) / ($distance - $low_distance)}]
    }
    set below $row
  }
  lassign [lindex $rows end] distance coupling ground
  return [expr {2 * $coupling + $ground}]
}

set rcx_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set nominal [rcx_tables $rcx_dir/IHP_rcx_patterns.rules]

# Corner spread, from the kit's bounding rule sets on Metal2 at its track pitch
set spread_nominal [rcx_tables $rcx_dir/ihp-sg13g2.nom.magic.rules]
set spread_max [rcx_tables $rcx_dir/ihp-sg13g2.max.magic.rules]
set spread_min [rcx_tables $rcx_dir/ihp-sg13g2.min.magic.rules]
set spread_key "2 OVER 1 UNDER 3"
set spread_spacing [expr {0.48 - [dict get $nominal $spread_key width]}]
set spread_base [rcx_capacitance [dict get $spread_nominal $spread_key rows] $spread_spacing]
set corner_scale [dict create \
  slow [expr {[rcx_capacitance [dict get $spread_max $spread_key rows] $spread_spacing] / $spread_base}] \
  fast [expr {[rcx_capacitance [dict get $spread_min $spread_key rows] $spread_spacing] / $spread_base}]]

# A routed wire sees a neighbour on a given side about half the time; the rest of its
# length is taken as isolated. This share is the one figure to fit against extraction.
set neighbour_share 0.5

set tech [ord::get_db_tech]
set layer_values {}
foreach level {1 2 3 4 5} {
  set layer [$tech findLayer Metal$level]
  set pitch [expr {[$layer getPitch] / double([$tech getDbUnitsPerMicron])}]
  set pattern [expr {$level == 1 ? "UNDER 2" : "OVER [expr {$level - 1}] UNDER [expr {$level + 1}]"}]
  set rows [dict get $nominal "$level $pattern" rows]
  set width [dict get $nominal "$level $pattern" width]
  set packed [rcx_capacitance $rows [expr {$pitch - $width}]]
  lassign [lindex $rows end] distance coupling ground
  set isolated [expr {2 * $coupling + $ground}]
  set capacitance [expr {$neighbour_share * $packed + (1 - $neighbour_share) * $isolated}]
  set resistance [lindex [lindex [dict get $nominal "$level RESOVER 0" rows] 0] 3]
  dict set layer_values Metal$level [list $resistance $capacitance]
}

# Via resistance a cut, from the kit's technology LEF as OpenRCX takes it
# The cut layers in the database can't be read instead: ORFS sources the platform's setRC.tcl
# in detailed placement, which writes 2 ohm over the kit's 20 ohm for every later stage.
set via_resistance {}
set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set cut_layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set cut_layer ""
  } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
    set cut_layer $name
  } elseif {[regexp {^END} $line]} {
    set cut_layer ""
  } elseif {$cut_layer in {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
            && [regexp {^\s+RESISTANCE\s+([\d.]+)} $line -> ohms]} {
    dict set via_resistance $cut_layer $ohms
  }
}
close $lef
if {[dict size $via_resistance] != 6} {
  error "layer_rc.tcl: via resistance found for [dict keys $via_resistance] only"
}

# OpenRCX rules are in kohm and pF a um, the units of the kit's Liberty
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : {}}]
foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
  set scale [expr {[dict exists $corner_scale $corner] ? [dict get $corner_scale $corner] : 1.0}]
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  dict for {name values} $layer_values {
    lassign $values resistance capacitance
    set_layer_rc -layer $name {*}$corner_option \
      -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  }
  dict for {cut resistance} $via_resistance {
    set_layer_rc -via $cut {*}$corner_option -resistance [expr {$resistance / 1000.0}]
  }

  # Estimates route horizontal nets on Metal3 and vertical ones on Metal2 and Metal4
  lassign [dict get $layer_values Metal3] h_resistance h_capacitance
  lassign [dict get $layer_values Metal2] metal2_resistance metal2_capacitance
  lassign [dict get $layer_values Metal4] metal4_resistance metal4_capacitance
  set v_resistance [expr {($metal2_resistance + $metal4_resistance) / 2}]
  set v_capacitance [expr {($metal2_capacitance + $metal4_capacitance) / 2}]
  foreach kind {-signal -clock} {
    set_wire_rc $kind {*}$corner_option \
      -h_resistance [expr {$h_resistance * $scale}] -h_capacitance [expr {$h_capacitance * $scale}] \
      -v_resistance [expr {$v_resistance * $scale}] -v_capacitance [expr {$v_capacitance * $scale}]
  }
}
