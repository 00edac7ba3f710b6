# Worst slack through every net that a metal-only change creates, from the sign-off run's SPEF
# Environment: CHANGE_DATABASE, CHANGE_PATCH, CHANGE_SPEF_DIR (sign-off's parasitics folder),
# CHANGE_CORNER (slow or fast), SIGNOFF_MODE (func or shift), PROJECT_ROOT

set project $::env(PROJECT_ROOT)
set corner $::env(CHANGE_CORNER)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_name [dict get $corner_names $corner]
set stdcell_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

define_corners $corner
read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner_name}.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set macro_corner [expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m55C"}]
  read_liberty -corner $corner $sram/${macro}_${macro_corner}.lib
}
read_db $::env(CHANGE_DATABASE)
set ::env(CORNERS) $corner
set ::clock_tree_built 1
read_sdc $project/constraints/sk_flagger.sdc
set spef $::env(CHANGE_SPEF_DIR)/${corner_name}.spef
if {![file exists $spef]} {
  error "no parasitics $spef"
}
read_spef $spef

# New nets of the patch
set nets {}
set channel [open $::env(CHANGE_PATCH)]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] eq "net"} {
    lappend nets [lindex $words 1]
  }
}
close $channel
if {![llength $nets]} {
  error "$::env(CHANGE_PATCH) creates no net"
}

set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set worst ""
foreach net_name $nets {
  set net [get_nets -quiet [string map {\\ {}} $net_name]]
  if {$net eq ""} {
    error "net $net_name of the patch is not in the database"
  }
  set paths [find_timing_paths -through $net -path_delay $path_delay -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-34s no timed path" $net_name]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%-34s %8.3f ns  to %s" $net_name $slack $endpoint]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "CHANGE PATHS %s %s %s worst %.3f ns" $::env(SIGNOFF_MODE) $corner $path_delay $worst]
