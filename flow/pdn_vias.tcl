# Overlapping TopVia1 arrays
# Where a core Metal5 strap begins beside a TopMetal1 strap, pdngen gives the strap a clipped
# TopVia1 array whose cuts sit 0.185 um off those of the rail stack below it, and the merged
# cuts break TV1.a (r4 and r7, at (733.1, 1357.1) um). Both arrays join the same Metal5 and
# TopMetal1 shapes of one net, so the smaller one is removed. Arrays that share a centre have
# the same cuts and stay.
set block [ord::get_db_block]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set columns [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[string match via5_6_* [$via getName]]} {
        dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $box
      }
    }
  }
  set doomed {}
  dict for {centre_x vias} $columns {
    foreach first $vias {
      foreach second $vias {
        if {$first eq $second || $first in $doomed || $second in $doomed} continue
        if {[$first yMax] <= [$second yMin] || [$second yMax] <= [$first yMin]} continue
        if {[$first yMin] + [$first yMax] == [$second yMin] + [$second yMax]} continue
        set first_area [expr {double([$first getDX]) * [$first getDY]}]
        set second_area [expr {double([$second getDX]) * [$second getDY]}]
        lappend doomed [expr {$first_area < $second_area ? $first : $second}]
      }
    }
  }
  foreach box $doomed {
    utl::info FLW 950 "[$net getName]: TopVia1 array at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) um removed"
    odb::dbSBox_destroy $box
    incr removed
  }
}
utl::info FLW 951 "TopVia1 arrays removed: $removed"
