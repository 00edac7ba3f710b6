# Spare cell clusters, after global placement
# flow/spare_sites.py finds the sites on the global placement. Every cluster is fixed (FIRM)
# and dont_touch, with each input held by one of its own tie cells, so the tree, repair, the
# legalizer and fill work round it and a metal-only change finds it where the plan put it.
package require json

set sites_file $::env(RESULTS_DIR)/spare_sites.json
exec $::env(OPENROAD_EXE) -python -exit -no_splash $::env(PROJECT_ROOT)/flow/spare_sites.py \
  --database $::env(RESULTS_DIR)/3_3_place_gp.odb --output $sites_file >@ stdout 2>@ stderr
set channel [open $sites_file]
set sites [json::json2dict [read $channel]]
close $channel

set block [ord::get_db_block]
set db [ord::get_db]
set spare_count 0
foreach cluster [dict get $sites clusters] {
  set prefix spare_[dict get $cluster name]
  foreach cell [dict get $cluster cells] {
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master ${prefix}_[dict get $cell kind]]
    if {$inst eq "NULL"} {
      utl::error FLW 980 "spares: cannot create ${prefix}_[dict get $cell kind]"
    }
    $inst setOrient [dict get $cell orient]
    $inst setLocation [dict get $cell x] [dict get $cell y]
    $inst setPlacementStatus FIRM
    if {![regexp {^(tie_|const_|diode)} [dict get $cell kind]]} {
      incr spare_count
    }
  }

  # Tie nets
  set kinds [lmap cell [dict get $cluster cells] {dict get $cell kind}]
  dict for {tie loads} [dict get $sites ties] {
    if {$tie ni $kinds} continue
    set tie_inst [$block findInst ${prefix}_$tie]
    set net [odb::dbNet_create $block ${prefix}_[string map {tie_ ""} $tie]]
    foreach iterm [$tie_inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    foreach load $loads {
      lassign $load kind pin
      if {$kind ni $kinds} continue
      set iterm [[$block findInst ${prefix}_$kind] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 981 "spares: no pin $pin on ${prefix}_$kind"
      }
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
}

# Supply pins, before dont_touch, which global_connect leaves alone
global_connect
foreach cluster [dict get $sites clusters] {
  foreach cell [dict get $cluster cells] {
    set inst [$block findInst spare_[dict get $cluster name]_[dict get $cell kind]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 983 "spares: [$inst getName]/[[$iterm getMTerm] getName] on no supply net"
      }
    }
    $inst setDoNotTouch 1
  }
}

# Keep-outs over the open pins
# The base leaves spare outputs, the diodes and the constant cells unconnected, and its router
# ran wires over those pins (run r22), so a later change that routes only its own nets met them
# there. A Metal2 obstruction over each Metal1 shape of an open pin, 0.02 um wider, keeps the
# base's wires off its access points. A metal-only change removes the obstructions over the
# pins that it connects. At 0.05 um the obstruction of a NAND2's output stood 0.20 um from the
# Via1 pads of its tie-held inputs, under the 0.21 um Metal2 spacing, and the router kept 222
# such faults (run r26).
set pin_layer [[ord::get_db_tech] findLayer Metal1]
set keepout_layer [[ord::get_db_tech] findLayer Metal2]
set grow [expr {round(0.02 * [$block getDbUnitsPerMicron])}]
set keepouts 0
foreach cluster [dict get $sites clusters] {
  foreach cell [dict get $cluster cells] {
    set inst [$block findInst spare_[dict get $cluster name]_[dict get $cell kind]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $pin_layer} continue
          # Rows are R0 or MX, so a shape keeps its x and MX mirrors its y in the cell.
          if {$orient eq "R0"} {
            set y0 [expr {[$box yMin] + [$shape yMin]}]
            set y1 [expr {[$box yMin] + [$shape yMax]}]
          } elseif {$orient eq "MX"} {
            set y0 [expr {[$box yMax] - [$shape yMax]}]
            set y1 [expr {[$box yMax] - [$shape yMin]}]
          } else {
            utl::error FLW 979 "spares: [$inst getName] in orientation $orient"
          }
          odb::dbObstruction_create $block $keepout_layer [expr {[$box xMin] + [$shape xMin] - $grow}] \
            [expr {$y0 - $grow}] [expr {[$box xMin] + [$shape xMax] + $grow}] [expr {$y1 + $grow}]
          incr keepouts
        }
      }
    }
  }
}
utl::info FLW 985 "spares: $keepouts Metal2 keep-outs over open spare pins"
utl::info FLW 982 "spares: $spare_count spare logic cells, diodes and constant cells left out, in [llength [dict get $sites clusters]] clusters"
