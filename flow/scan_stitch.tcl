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

# Eight vertical strips of equal length, each chain going north on its west half and back south
# on its east half, so that both ends lie near the south edge with the scan pins.
set units [lsort -integer -index 0 $units]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {($chain + 1) * $flop_count / $chain_count}]
  set strip {}
  set taken [expr {$chain * $flop_count / $chain_count}]
  while {$start < [llength $units] && ($taken < $target || $chain == $chain_count - 1)} {
    set unit [lindex $units $start]
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    incr start
  }
  set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
  set north {}
  set south {}
  foreach unit $strip {
    lassign $unit x y members
    set band [expr {$y / $row_height}]
    set sweep [expr {$band % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend north [list $band $sweep $members]
    } else {
      lappend south [list [expr {-$band}] $sweep $members]
    }
  }
  set order {}
  foreach unit [concat [lsort -index 0 -integer [lsort -index 1 -integer $north]] \
                       [lsort -index 0 -integer [lsort -index 1 -integer $south]]] {
    lappend order {*}[lindex $unit 2]
  }
  lappend chains $order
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
  set order [lindex $chains $chain]

  # A chain may not end on a flop that already drives a port
  while {[llength [[data_net [lindex $order end] scan_chain_${chain}_end] getBTerms]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  set index 0
  foreach inst $order {
    connect_pin [$inst findITerm SCE] $scan_enable
    connect_pin [$inst findITerm SCD] $previous
    set previous [data_net $inst scan_chain_${chain}_[incr index]]
  }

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
  $output_port connect $previous
  utl::info FLW 903 "scan chain $chain: [llength $order] flops"
}
