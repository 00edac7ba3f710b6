# Clock insertion, skew and macro offset of a database after the tree, at one corner
# Environment: CLOCK_DATABASE, CLOCK_CORNER (slow, fast or typ), PROJECT_ROOT, SIGNOFF_MODE=func

set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set project $::env(PROJECT_ROOT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Libraries of the corner
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}]
if {![dict exists $corner_files $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corner_files $corner] cell_library sram_corner

define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_library.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty -corner $corner $sram/${macro}_$sram_corner.lib
}
read_db $database
puts "read $database at $corner"

# The flow's wire RC, scaled for this corner
set ::env(CORNERS) $corner
source $project/flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $project/constraints/sk_flagger.sdc
estimate_parasitics -placement

# Macro clock pins
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# Register clock pins; clock gates belong to the tree
# A free spare flop's clock pin is on its cluster's tie net and counts apart. Any other
# register pin without a clock arrival fails the check.
set register_pins {}
set spare_pins 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $cell] || [string match sg13g2_*gcp* $cell]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [string match spare_c*_low_* [$net getName]]} {
    incr spare_pins
    continue
  }
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    lappend unclocked [get_full_name $pin]
  }
  lappend register_pins $pin
}

proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e3} {
      lappend times $time
    }
  }
  return $times
}

proc summary {label pins times} {
  if {![llength $times]} {
    puts "$label: no clock arrival at [llength $pins] pins"
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-24s %5d of %5d pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $label [llength $times] [llength $pins] $low $high $mean [expr {$high - $low}]]
  return $mean
}

set register_times [arrivals $register_pins]
set register_mean [summary "$corner registers" $register_pins $register_times]
set macro_mean [summary "$corner macro clock pins" $macro_pins [arrivals $macro_pins]]
puts "$corner free spare flops: $spare_pins, clock pins on their tie nets"
if {$register_mean eq {} || $macro_mean eq {} || [llength $macro_pins] == 0} {
  puts "CLOCK FAIL: no arrivals at $corner"
  exit 1
}
if {[llength $unclocked] || [llength $register_times] != [llength $register_pins]} {
  puts "CLOCK FAIL: [llength $unclocked] register clock pins off the clock nets ([lrange $unclocked 0 2]),\
    [expr {[llength $register_pins] - [llength $register_times]}] without an arrival at $corner"
  exit 1
}

# Offset windows, in ns of macro lead over the registers' mean. The lower ends are the
# plan's minimum offsets less the 0.08 and 0.06 ns of write-path hold slack that they
# leave; the upper ends keep the write paths into the macros above 6 ns at slow.
# At typ only the sign is judged.
set windows [dict create slow {0.72 1.2} fast {0.29 0.6} typ {0.0 1.2}]
lassign [dict get $windows $corner] least most
set offset [expr {$macro_mean - $register_mean}]
set passed [expr {-$offset >= $least && -$offset <= $most}]
puts [format "%-24s %+.3f ns (macros %s; window %.2f to %.2f ns early)" "$corner macro offset" $offset \
  [expr {$offset < 0 ? "early" : "late"}] $least $most]

# Lead of each macro pin
foreach pin $macro_pins {
  set lead [expr {$register_mean - [get_property $pin arrival_max_rise]}]
  puts [format "  %-52s %.3f ns early" [get_full_name $pin] $lead]
}

if {$passed} {
  puts "CLOCK PASS at $corner"
} else {
  puts "CLOCK FAIL at $corner"
  exit 1
}
