# Before repair: band region off, port buffers at their pins, and shared tie cells

# Band region off
# Global placement has kept each band's units on their side of the middle row. Repair and
# clock buffers join no group, so a region left in place would push them out of the data band.
set block [ord::get_db_block]
set region [$block findRegion band_data]
if {$region eq "NULL"} {
  utl::error FLW 932 "no band region in the placed database"
}
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

# Port buffers at their ports
# Global placement left the east output buffers beside their registers in the statistics band,
# up to 1.1 mm from the pins in the data band, and a buf_1 then drove the whole route to the
# pin (310.9 fF at slow in r6). Each port's buffer moves to the core edge next to its pin, so
# that the long wire lies between the register and the buffer, where repair can size and
# split it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set moved 0

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue

  # A scan pin whose net runs straight to a channel buffer gets a port buffer of its own,
  # since port buffering takes that channel buffer for one.
  if {[$buffer isFixed]} {
    set channel_buffer $buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] port_buffer_$added]
    set port_net [odb::dbNet_create $block port_buffer_net_$added]
    if {[$bterm getIoType] eq "INPUT"} {
      set load [$channel_buffer findITerm A]
      $load disconnect
      $load connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
    } else {
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
    }
    incr added
  }

  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set width [[$buffer getMaster] getWidth]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
utl::info FLW 930 "port buffers: $moved moved to their pins, $added of them new"

# Channel buffers free
# The buffers at the channel mouths were fixed while the placer pulled their nets' cells
# towards them. From here on, repair may size them, so legalization must be able to move them
# and their neighbours.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 933 "channel buffers: $released released"

# Tie cells shared
# The floorplan gives every tied pin a tie cell of its own, 2,490 of them (18,000 um2) for the
# reset pins of the registers without a reset and the idle macro inputs. Once placed, the pins
# of each kind within a 40 um bin share one tie cell, eight at most for Liberty's fanout limit.
set bin [expr {40 * [$block getDbUnitsPerMicron]}]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] \
    [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [list $master [expr {$x / $bin}] [expr {$y / $bin}]] [list $inst $iterm]
  }
}

set removed 0
dict for {key loads} $groups {
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set chunk [lrange $loads $first [expr {$first + 7}]]
    lassign [lindex $chunk 0] kept
    set net [[lindex [lindex $chunk 0] 1] getNet]
    set sum_x 0
    set sum_y 0
    foreach load $chunk {
      lassign $load inst iterm
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      if {$inst eq $kept} continue
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        incr removed
      }
    }
    $kept setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
  }
}
utl::info FLW 931 "tie cells: $removed removed, [dict size $groups] bins"

source $::env(PROJECT_ROOT)/flow/spares.tcl
