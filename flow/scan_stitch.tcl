# Scan chains: eight by location, from scan_in[k] to scan_out[k]

set block [ord::get_db_block]
set chain_count 8
set scan_enable [[$block findBTerm scan_en] getNet]
set reset_net [[$block findBTerm rst_n] getNet]

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc data_net {inst name} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$output getNet]
}

# Reset synchronizer
# Its first stage must feed its second stage and nothing else, so the two stay together
# in one chain and the first never ends a chain.
set synchronizer {}
foreach inst [$block getInsts] {
  set reset_pin [$inst findITerm RESET_B]
  if {[$inst findITerm SCD] ne "NULL" && $reset_pin ne "NULL" && [$reset_pin getNet] eq $reset_net} {
    lappend synchronizer $inst
  }
}
set followers {}
foreach first $synchronizer {
  set output_net [[$first findITerm Q] getNet]
  if {$output_net eq "NULL"} continue
  foreach sink [$output_net getITerms] {
    set second [$sink getInst]
    if {[[$sink getMTerm] getName] eq "D" && [lsearch -exact $synchronizer $second] >= 0} {
      dict set followers $first $second
    }
  }
}
set second_stages [dict values $followers]

# Scan flops by place
set units {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $second_stages $inst] >= 0} continue
  set members [list $inst]
  if {[dict exists $followers $inst]} {
    lappend members [dict get $followers $inst]
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $members]
  incr flop_count [llength $members]
}
if {$flop_count < $chain_count} {
  utl::error FLW 901 "scan: $flop_count scan flops for $chain_count chains"
}

# Chains by band
# The south band's flops come first and the north band's after them, cut into chains of equal
# length; a chain that holds flops of both bands crosses the middle row once each way, through
# its scan pins' pair of channel buffers.
set region [$block findRegion band_data]
if {$region eq "NULL"} {
  utl::error FLW 904 "scan: no band region in the database"
}
set seam [[lindex [$region getBoundaries] 0] yMax]
set band_units [dict create south {} north {}]
foreach unit $units {
  lassign $unit x y members
  dict lappend band_units [expr {$y >= $seam ? "north" : "south"}] $unit
}
set sequence {}
foreach band {south north} {
  foreach unit [lsort -integer -index 0 [dict get $band_units $band]] {
    lappend sequence [list $band {*}$unit]
  }
}

# Within a band, a chain's flops form a vertical strip, taken north on its west half and
# back south on its east half.
proc strip_order {strip} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
  set up {}
  set down {}
  foreach unit $strip {
    lassign $unit x y members
    set row [expr {$y / $row_height}]
    set sweep [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $row $sweep $members]
    } else {
      lappend down [list [expr {-$row}] $sweep $members]
    }
  }
  set order {}
  foreach unit [concat [lsort -index 0 -integer [lsort -index 1 -integer $up]] \
                       [lsort -index 0 -integer [lsort -index 1 -integer $down]]] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

set chains {}
set start 0
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {($chain + 1) * $flop_count / $chain_count}]
  set strips [dict create south {} north {}]
  while {$start < [llength $sequence] && ($taken < $target || $chain == $chain_count - 1)} {
    set unit [lindex $sequence $start]
    dict lappend strips [lindex $unit 0] [lrange $unit 1 end]
    incr taken [llength [lindex $unit 3]]
    incr start
  }
  set parts {}
  foreach band {south north} {
    if {[llength [dict get $strips $band]]} {
      lappend parts $band [strip_order [dict get $strips $band]]
    }
  }
  lappend chains $parts
}
set band_flops [dict create south 0 north 0]
foreach parts $chains {
  foreach {band order} $parts {
    dict incr band_flops $band [llength $order]
  }
}
utl::info FLW 905 "scan: [dict get $band_flops south] flops south and [dict get $band_flops north] north\
  of the middle row"

# Scan enable of the north band
# flow/bands.py carries scan_en across the west channel; the north registers take its far net.
set north_scan_enable [$block findNet scan_en_north]
if {$north_scan_enable eq "NULL"} {
  utl::error FLW 906 "scan: no net scan_en_north from the band crossings"
}

# Stitch
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 902 "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  if {[$input_port getNet] eq "NULL"} {
    $input_port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$input_port getNet]
  set parts [lindex $chains $chain]
  set pair_in [list [$block findInst scan_in_${chain}_south] [$block findInst scan_in_${chain}_north]]
  set pair_out [list [$block findInst scan_out_${chain}_north] [$block findInst scan_out_${chain}_south]]
  if {"NULL" in [concat $pair_in $pair_out]} {
    utl::error FLW 907 "scan: no channel buffers for chain $chain"
  }

  # A chain may not end on a flop that already drives a port
  set last_order [lindex $parts end]
  while {[llength [[data_net [lindex $last_order end] scan_chain_${chain}_end] getBTerms]]} {
    set last_order [linsert [lrange $last_order 0 end-1] 0 [lindex $last_order end]]
  }
  lset parts end $last_order

  set index 0
  set flops 0
  foreach {band order} $parts {
    if {$band eq "north"} {
      set placeholder [[[lindex $pair_in 0] findITerm A] getNet]
      connect_pin [[lindex $pair_in 0] findITerm A] $previous
      odb::dbNet_destroy $placeholder
      set previous [[[lindex $pair_in 1] findITerm X] getNet]
    }
    set chain_enable [expr {$band eq "north" ? $north_scan_enable : $scan_enable}]
    foreach inst $order {
      connect_pin [$inst findITerm SCE] $chain_enable
      connect_pin [$inst findITerm SCD] $previous
      set previous [data_net $inst scan_chain_${chain}_[incr index]]
    }
    incr flops [llength $order]
  }
  set crosses [expr {[lindex $parts end-1] eq "north"}]

  # The RTL ties scan_out low; that tie goes.
  set tied [$output_port getNet]
  $output_port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  if {$crosses} {
    set placeholder [[[lindex $pair_out 0] findITerm A] getNet]
    connect_pin [[lindex $pair_out 0] findITerm A] $previous
    odb::dbNet_destroy $placeholder
    set previous [[[lindex $pair_out 1] findITerm X] getNet]
  }
  $output_port connect $previous

  # A chain that stays south of the middle row needs no channel buffers or diodes
  if {!$crosses} {
    set diodes [lmap name [list scan_in_${chain}_diode scan_out_${chain}_diode] {$block findInst $name}]
    foreach inst [concat $diodes $pair_in $pair_out] {
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch 0
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  utl::info FLW 903 "scan chain $chain: $flops flops, [join [lmap {band order} $parts {format "%d %s" [llength $order] $band}] {, }]"
}
