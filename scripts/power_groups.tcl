# Power at the typical corner by group, with the workload's switching activity
# Environment: POWER_DATABASE, POWER_SPEF (empty for the placement estimate), POWER_ACTIVITY,
# POWER_REPORT, POWER_OUTPUT, optional POWER_INSTANCES, PROJECT_ROOT

package require json

proc fail {text} {
  puts "POWER FAIL $text"
  exit 1
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set started [clock seconds]
set project $::env(PROJECT_ROOT)
set database [setting POWER_DATABASE]
set spef [setting POWER_SPEF]
set activity [setting POWER_ACTIVITY]
set report [setting POWER_REPORT]
set output [setting POWER_OUTPUT]
foreach {label path} [list database $database "activity file" $activity] {
  if {$path eq "" || ![file isfile $path]} {
    fail "no $label '$path'"
  }
}
if {$spef ne "" && ![file isfile $spef]} {
  fail "no SPEF '$spef'"
}
if {$output eq ""} {
  fail "no output path in POWER_OUTPUT"
}

# Typical libraries
# The timer carries no activity across a clock-to-output arc, and a macro has no register model
# to stand in for one. The read data pins and the logic behind them would get no activity at
# all. The macros are therefore read from copies without their read data arcs, which makes
# those pins start points that take the workload's activity. Nothing is timed in this session.
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners typ
read_liberty -corner typ $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set channel [open $sram/${macro}_typ_1p20V_25C.lib]
  set text [read $channel]
  close $channel
  set removed 0
  set start 0
  while {[regexp -indices -start $start {bus\s*\(\s*\w+_DOUT\s*\)} $text bus]} {
    set start [lindex $bus 1]
    if {![regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $text group]} break
    set depth 0
    for {set index [lindex $group 1]} {$index < [string length $text]} {incr index} {
      set character [string index $text $index]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}" && [incr depth -1] == 0} {
        break
      }
    }
    if {![regexp {timing_type\s*:\s*rising_edge} [string range $text [lindex $group 0] $index]]} {
      fail "the first timing group after a read data bus of $macro is no clock-to-output arc"
    }
    set text [string replace $text [lindex $group 0] $index]
    incr removed
  }
  if {!$removed} {
    fail "no read data arc in the Liberty of $macro"
  }
  set channel [file tempfile copy ${macro}_typ_1p20V_25C.lib]
  puts -nonewline $channel $text
  close $channel
  read_liberty -corner typ $copy
  file delete $copy
}
read_db $database
puts "read $database"

# Parasitics and constraints
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  set ::env(CORNERS) typ
  source $project/flow/layer_rc.tcl
  set parasitics "placement estimate"
}
read_sdc $project/constraints/sk_flagger.sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
}
puts "parasitics: $parasitics"

# A driver without loads has no parasitics. Any other driver missing them, or holding only some,
# means that the SPEF was extracted from another database.
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] \n]
  set section ""
  set found [dict create]
  set bare 0
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      dict set found $section $count
    } elseif {$line eq ""} {
      continue
    } elseif {$section eq "none"} {
      set object [get_pins -quiet $line]
      if {[llength $object] == 1} {
        set net [$object net]
      } else {
        set object [get_ports -quiet $line]
        set net [expr {[llength $object] == 1 ? [get_nets -quiet -of_objects $object] : "NULL"}]
      }
      if {[llength $object] != 1} {
        incr bare
      } elseif {$net ne "NULL" && [llength $net]} {
        set net_pins [get_pins -quiet -of_objects $net]
        set net_ports [get_ports -quiet -of_objects $net]
        if {[llength $net_pins] + [llength $net_ports] > 1} {
          incr bare
        }
      }
    } elseif {$section ne "partial"} {
      fail "unread line of the parasitic annotation: $line"
    }
  }
  if {![dict exists $found none] || ![dict exists $found partial]} {
    fail "no counts in the parasitic annotation"
  }
  if {$bare || [dict get $found partial]} {
    fail "$spef does not fit $database: $bare drivers with loads have no parasitics and\
      [dict get $found partial] have only some"
  }
  puts "parasitics: every driver with loads annotated, [dict get $found none] without loads"
}

# Activity
# The file sets the activity of every pin that it finds by name. Tree and repair buffers of a
# later run carry other names, and their pins keep the activity that the timer propagates.
namespace eval ::so {}
source $activity
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set lines [split [sta::redirect_string_end] \n]
set counts [dict create]
set unannotated_pins {}
set listed 0
foreach line $lines {
  if {$line eq "Unannotated pins:"} {
    set listed 1
  } elseif {$listed} {
    if {[string trim $line] ne ""} {
      lappend unannotated_pins [string trim $line]
    }
  } elseif {[regexp {^(\w+)\s+(\d+)$} $line -> kind count]} {
    dict set counts $kind $count
  } elseif {[string trim $line] ne ""} {
    fail "unread line of the activity annotation: $line"
  }
}
if {![dict exists $counts unannotated] || !$listed} {
  fail "no count of unannotated pins in the activity annotation"
}
set unannotated [dict get $counts unannotated]
set annotated [expr {[tcl::mathop::+ {*}[dict values $counts]] - $unannotated}]
set pins [expr {$annotated + $unannotated}]

# Below half of the pins, the file is of another design or of a much older netlist
puts [format "activity: %d of %d pins (%.1f%%) from %s, %d without" \
  $annotated $pins [expr {$pins ? 100.0 * $annotated / $pins : 0.0}] $activity $unannotated]
if {$annotated < 0.5 * $pins} {
  fail "the activity file applies to $annotated of $pins pins, fewer than half"
}
set scene [sta::cmd_scene]

# Groups
# Membership comes from the database. A cell is on the clock network when it drives a clock net
# or a clock pin, or when it is a dummy load with its input alone on a clock net. Tie cells on
# the macros' BIST clock pins have no input and stay out of it.
set groups {clock registers macros buffers logic}
set group_names [dict create clock "clock network" registers registers macros macros \
  buffers "other buffers" logic "other logic" physical "physical cells"]
set totals [dict create]
foreach group $groups {
  dict set totals $group {0 0.0 0.0 0.0 0.0}
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set group_of [dict create]
set clock_kinds [dict create]
set physical 0
set listing {}
if {[setting POWER_INSTANCES] ne ""} {
  set listing [open $::env(POWER_INSTANCES) w]
  puts $listing "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
}

foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set name [get_full_name $inst]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
    dict set group_of $name physical
    incr physical
    continue
  }
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    fail "no Liberty cell for $name ([$master getName])"
  }

  set has_input 0
  set input_on_clock 0
  set output_connected 0
  set drives_clock 0
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set has_input 1
      if {[$net getSigType] eq "CLOCK"} {
        set input_on_clock 1
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
      if {[llength [$net getBTerms]]} {
        set output_connected 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set output_connected 1
        if {[[$load getMTerm] getSigType] eq "CLOCK"} {
          set drives_clock 1
        }
      }
    }
  }

  set is_buffer [expr {[$cell is_buffer] || [$cell is_inverter]}]
  if {[$master isBlock]} {
    set group macros
  } elseif {($drives_clock && $has_input) || (!$output_connected && $input_on_clock)} {
    set group clock
    # Kinds by the flow's names, for the breakdown only
    if {!$is_buffer} {
      set kind "clock gate"
    } elseif {!$output_connected} {
      set kind "dummy load"
    } elseif {[string match delaybuf* $name]} {
      set kind "delay buffer"
    } elseif {[string match clock_pad_* $name]} {
      set kind "balance buffer"
    } elseif {[string match clock_macro_* $name] || [string match macro_clock_buffer* $name]} {
      set kind "macro clock buffer"
    } elseif {[string match macro_data_clock* $name]} {
      set kind "late register clock buffer"
    } else {
      set kind "tree buffer"
    }
    dict lappend clock_kinds [list $kind [$master getName]] $inst
  } elseif {[dict exists $registers $name]} {
    set group registers
  } elseif {$is_buffer} {
    set group buffers
  } else {
    set group logic
  }
  dict set group_of $name $group

  set power [sta::instance_power $inst $scene]
  lassign [dict get $totals $group] count internal switching leakage total
  lassign $power instance_internal instance_switching instance_leakage instance_total
  dict set totals $group [list [incr count] [expr {$internal + $instance_internal}] \
    [expr {$switching + $instance_switching}] [expr {$leakage + $instance_leakage}] \
    [expr {$total + $instance_total}]]
  if {$listing ne ""} {
    puts $listing [join [list $name [$master getName] $group {*}$power] \t]
  }
}
if {$listing ne ""} {
  close $listing
}
puts "physical cells left out: $physical"

# Pins without the workload's activity
if {$unannotated} {
  set missing [dict create]
  foreach pin $unannotated_pins {
    set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[dict exists $group_of $owner]} {
      dict incr missing [dict get $group_names [dict get $group_of $owner]]
    } elseif {[string first / $pin] < 0} {
      dict incr missing ports
    } else {
      fail "unannotated pin $pin of no instance"
    }
  }
  set by_group [lmap {label count} $missing {format "%s %d" $label $count}]
  puts "activity: pins without the workload's activity, by group: [join $by_group {, }]"
  puts "activity: the workload was not simulated on this database, so those pins carry the timer's propagated\
    activity, and clock pins the clock's"
}

# Clock network
puts ""
puts [format "%-28s %-24s %6s %10s" "clock network" cell count "total mW"]
foreach key [lsort [dict keys $clock_kinds]] {
  lassign $key kind cell
  set total 0.0
  foreach inst [dict get $clock_kinds $key] {
    set total [expr {$total + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  puts [format "%-28s %-24s %6d %10.3f" $kind $cell [llength [dict get $clock_kinds $key]] [expr {$total * 1e3}]]
}

# Table
set sum {0 0.0 0.0 0.0 0.0}
set rows {}
foreach group $groups {
  set values [dict get $totals $group]
  set sum [lmap a $sum b $values {expr {$a + $b}}]
  lappend rows [list $group {*}$values]
}
lappend rows [list total {*}$sum]
set grand [lindex $sum 4]

puts ""
puts [format "%-14s %6s %12s %13s %11s %10s %6s" group count "internal mW" "switching mW" "leakage mW" "total mW" share]
set csv [open $output w]
puts $csv "group,count,internal_mw,switching_mw,leakage_mw,total_mw"
foreach row $rows {
  lassign $row group count internal switching leakage total
  set label [expr {[dict exists $group_names $group] ? [dict get $group_names $group] : $group}]
  puts [format "%-14s %6d %12.3f %13.3f %11.4f %10.3f %5.1f%%" $label $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $total / $grand}]]
  puts $csv [format "%s,%d,%.4f,%.4f,%.6f,%.4f" $group $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
close $csv

# Sign-off figure
# The report counts only when one of its inputs is this very database, by checksum.
if {$report eq "" || ![file isfile $report]} {
  puts "sign-off: no report '$report', so no sign-off figure to compare"
} else {
  set channel [open $report]
  set signoff [json::json2dict [read $channel]]
  close $channel
  set checksum [lindex [exec sha256sum $database] 0]
  if {![dict exists $signoff figures power_mw] || ![dict exists $signoff inputs]} {
    fail "no power_mw or inputs in $report"
  } elseif {$checksum ni [dict values [dict get $signoff inputs]]} {
    puts "sign-off: $report is of another database, so no sign-off figure to compare"
  } else {
    set figure [dict get $signoff figures power_mw]
    puts [format "sign-off: %.3f mW in %s (run %s), here %.3f mW, %+.2f%%" $figure $report \
      [dict get $signoff name] [expr {$grand * 1e3}] [expr {100.0 * ($grand * 1e3 - $figure) / $figure}]]
  }
}

puts "POWER DONE in [expr {[clock seconds] - $started}] s, table in $output"
