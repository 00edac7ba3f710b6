# Hold and electrical ECO on the routed database: ECO_INPUT in, ECO_OUTPUT out

source $::env(SCRIPTS_DIR)/util.tcl

set input [file join $::env(RESULTS_DIR) $::env(ECO_INPUT)]
set output [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
set eco_step [file rootname [file tail $output]]

# Corners and modes
# Each outer corner is timed twice, with nominal wires and at its own RC bound. Hold on the
# paths into the separately buffered clock leaves is worse with nominal wires at fast and with
# the maximum at slow, and sign-off falls between the two.
set modes {func shift}
set corner_names {slow slow_nominal typ fast fast_nominal}
set corner_rc {slow max slow_nominal nominal typ nominal fast min fast_nominal nominal}
foreach corner {slow typ fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
}
read_db $input
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach corner {slow typ fast} {
  foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
    if {[lsearch -glob $::env([string toupper $corner]_LIB_FILES) */${master}_*] < 0} {
      utl::error FLW 960 "no $corner Liberty view of $master"
    }
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# Scenes, one for each mode and corner
set scenes {}
foreach mode $modes {
  set_mode $mode
  foreach corner $corner_names {
    set libraries $::env([string toupper [lindex [split $corner _] 0]]_LIB_FILES)
    define_scene ${mode}_$corner -mode $mode -liberty [lmap library $libraries {file rootname [file tail $library]}]
    lappend scenes ${mode}_$corner
  }
}

# Wire estimates for the nets that the repair changes
# layer_rc.tcl scales only corners named slow and fast, so every scene gets nominal estimates.
# The estimate must come before read_spef, which then replaces it on every net in the file.
# The resizer estimates again only the nets that it changes, so every other net keeps its
# extracted wires. Without an estimate it times a new net by its pin load alone (EST-0027).
set ::env(CORNERS) $scenes
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Extraction
# extract_parasitics rewrites the wires of the database in memory into a form that the
# detailed router misreads, with shorts at nearly every via and diagonals at the pins off the
# track grid (DRT-1010). Each extraction therefore runs in an openroad session of its own,
# on a database file. adjust_rc scales the wires already extracted, by its ratio to the
# factor that it was last given, so each bound is set after its extraction and reset after.
set rc_scale [dict create nominal 1.0 max [dict get $corner_scale slow] min [dict get $corner_scale fast]]

proc extract_wires {database stem} {
  set script_name $::env(OBJECTS_DIR)/${stem}_extract.tcl
  set script [open $script_name w]
  puts $script "read_db $database"
  puts $script "define_process_corner -ext_model_index 0 X"
  dict for {rc scale} $::rc_scale {
    puts $script "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"
    puts $script "adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale"
    puts $script "write_spef $::env(OBJECTS_DIR)/${stem}_$rc.spef"
    puts $script "adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0"
  }
  close $script
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $script_name >@ stdout 2>@ stderr
  foreach mode $::modes {
    dict for {corner rc} $::corner_rc {
      read_spef -corner ${mode}_$corner $::env(OBJECTS_DIR)/${stem}_$rc.spef
    }
  }
}

# Constraints
# Each mode's SDC is read after the extracted wires, as sign-off reads it, because its port
# budgets count from the mean clock arrival measured while it is read. It is read again after
# every extraction. read_sdc -mode writes into the mode of the command scene, which is set
# first. The sign-off helper keeps a single record of the ports delayed against a reference
# pin and would refuse the same ports in the second mode, so each mode keeps its own record.
set ::clock_tree_built 1
set mode_references {}
proc read_constraints {} {
  foreach mode $::modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    namespace eval ::clock_arrival {}
    set ::clock_arrival::referenced [expr {[dict exists $::mode_references $mode] ?
      [dict get $::mode_references $mode] : {}}]
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(PROJECT_ROOT)/constraints/sk_flagger.sdc
    dict set ::mode_references $mode $::clock_arrival::referenced
    if {[lindex $::outside end-1] ne "-reference_pin"} {
      utl::error FLW 971 "$mode: no clock arrival at the registers for the port budgets"
    }
    set arrivals [lmap corner $::corner_names {format "%s %.3f" $corner [mean_clock_arrival clk ${mode}_$corner]}]
    puts "$mode port budgets from [get_full_name [lindex $::outside end]], mean clock arrival\
      [join $arrivals {, }] ns"
  }
}

# Nets into the macros' DIN and BM pins
# The macros sample DIN and BM late and take an early clock for it, so a delay cell there
# would only cost the write path. The nets are held as they are, and their drivers checked after.
set macro_data_nets {}
set macro_data_drivers {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_(DIN|BM)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    dict set macro_data_drivers [$inst getName]/[[$iterm getMTerm] getName] \
      [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    dict set macro_data_nets [$net getName] $net
  }
}

proc macro_data_changes {} {
  set changes {}
  dict for {pin driver_name} $::macro_data_drivers {
    set driver [[[$::block findITerm $pin] getNet] getFirstOutput]
    set current [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    if {$current ne $driver_name || ($driver ne "NULL"
        && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]])} {
      lappend changes $pin
    }
  }
  return $changes
}

proc report_figures {label} {
  puts "\n$label"
  foreach mode $::modes {
    foreach {check side} {hold min setup max} {
      foreach corner $::corner_names {
        set scene ${mode}_$corner
        set misses [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
          -group_path_count 100000 -endpoint_path_count 1]
        puts [format "%-6s %-5s %-12s worst %7.3f ns  total %8.3f ns  %4d endpoints" $check $mode $corner \
          [sta::worst_slack -$side -scene $scene] [sta::total_negative_slack -$side -scene $scene] [llength $misses]]
      }
    }
  }
  # A pin can be listed once for each mode
  foreach check {max_slew max_capacitance max_fanout} {
    utl::teeStringBegin
    report_check_types -$check -violators
    set pins [regexp -all -inline -line {^\S+(?=[ \t].*\(VIOLATED\))} [utl::teeStringEnd]]
    puts "$check misses [llength [lsort -unique $pins]]"
  }
  puts "macro DIN and BM pins with a new driver or a delay cell [llength [macro_data_changes]]"
  foreach mode $::modes {
    puts "\n$mode hold"
    report_checks -path_delay min -scenes [get_scenes -modes $mode *] -group_path_count 10 -endpoint_path_count 1 \
      -format end -digits 3
  }
  report_design_area
}

proc cells_area {names} {
  set area 0.0
  foreach inst_name $names {
    set master [[$::block findInst $inst_name] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::units * $::units)}]
  }
  return $area
}

extract_wires $input ${eco_step}_before
read_constraints
report_figures "before the ECO"

# Repair
remove_fillers
dict for {net_name net} $macro_data_nets {
  $net setDoNotTouch 1
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

source $::env(FASTROUTE_TCL)
# The capacities of the global-route stage
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Capacitance and slew
# The routed nets carry their extracted load, so repair works close to Liberty's limits. The
# 20% margins of the earlier stages cover estimated wires.
set repair_options {}
append_env_var repair_options MATCH_CELL_FOOTPRINT -match_cell_footprint 0
log_cmd repair_design -cap_margin 5 -slew_margin 5 {*}$repair_options

# Buffers that repair_design inserted
# Its fanout repair inserts the weakest buffer, sg13g2_buf_1, and resizes it only when a
# Liberty limit is broken, which a buf_1 avoids even at 100 fF with 0.7 ns of slew. In r25 it
# split five nets that were over the fanout limit only by their antenna diodes, and two such
# buffers in series added 1.3 ns between the reset mux and the statistics clock gates. Each new
# buffer therefore takes the size that the resizer's target slew gives for its load, from the
# loads back to the driver, so that each one sees the buffers it drives at their final size.
sta::levelize
set repair_buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set buffer_pin [get_pins [$inst getName]/X]
  lappend repair_buffers [list [[lindex [$buffer_pin vertices] 0] level] $buffer_pin]
}
foreach repair_buffer [lsort -integer -decreasing -index 0 $repair_buffers] {
  set buffer_pin [lindex $repair_buffer 1]
  set buffer_cell [get_cells -of_objects $buffer_pin]
  set size_before [get_property $buffer_cell ref_name]
  rsz::resize_to_target_slew $buffer_pin
  if {[get_property $buffer_cell ref_name] ne $size_before} {
    utl::info FLW 973 "[get_full_name $buffer_cell]: $size_before to [get_property $buffer_cell ref_name]"
  }
}

# Capacitance that repair leaves
# repair_design judges a new wire by the estimate, and a few long routed nets stay over
# Liberty's limit with their extracted load (six in r9). Such a driver takes the next drive
# strength of its family, which doubles its limit, and a macro output, which cannot be
# resized, gets a buffer of its own.
utl::teeStringBegin
report_check_types -max_capacitance -violators
set capacitance_report [utl::teeStringEnd]
set capacitance_pins [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\))} \
  $capacitance_report]]

# Slew that repair leaves
# repair_design left an a221oi_1 driving 488 um of routed wire at 2.60 ns of slew against
# 2.51 (r14), so a slew miss takes the same remedy as a capacitance miss, at its net's driver.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
foreach pin_name [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\))} \
    $slew_report]] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend capacitance_pins [get_full_name $driver]
  }
}
set capacitance_index 0
# Sign-off scales the extracted capacitance a little more than the kit's rule files give, so
# a macro output, whose Liberty limit is only 64 fF, is buffered from 58 fF on.
set slow_scene [sta::find_scene func_slow]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {[sta::Net_capacitance $net $slow_scene max] > 58e-15} {
      lappend capacitance_pins $pin_name
    }
  }
}
set capacitance_pins [lsort -unique $capacitance_pins]

foreach pin_name $capacitance_pins {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    # The database keeps the brackets of bus bits escaped
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 966 "capacitance miss at $pin_name, which is not an instance pin"
  }
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  set stronger {}
  if {![[$inst getMaster] isBlock] && [regexp {^(.*)_(\d+)$} $master_name -> family strength]} {
    foreach size {2 4 8 16} {
      if {$size > $strength && [[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
        set stronger [[ord::get_db] findMaster ${family}_$size]
        break
      }
    }
  }
  if {$stronger ne {}} {
    $inst swapMaster $stronger
    utl::info FLW 970 "$pin_name: $master_name to [$stronger getName]"
    continue
  }

  # A macro output, or a cell with no stronger size (a221oi_1 in r14), gets a buffer at its pin
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_output_$capacitance_index]
  set buffered_net [odb::dbNet_create $block eco_output_net_$capacitance_index]
  foreach load [$net getITerms] {
    if {$load eq $iterm} continue
    $load disconnect
    $load connect $buffered_net
  }
  foreach port [$net getBTerms] {
    $port disconnect
    $port connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  $buffer setLocation {*}[lrange [$iterm getAvgXY] 1 2]
  $buffer setPlacementStatus PLACED

  # The resizer does not see edits made in the database, so both nets are estimated here
  foreach edited [list $net $buffered_net] {
    est::estimate_parasitic_net [get_nets [$edited getName]]
  }
  utl::info FLW 967 "$pin_name: buffered"
  incr capacitance_index
}

# Setup
log_cmd repair_timing -setup -setup_margin 0.05 {*}$repair_options -verbose

# Hold
set cells_before_hold {}
foreach inst [$block getInsts] {
  dict set cells_before_hold [$inst getName] 1
}
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  {*}$repair_options -verbose

dict for {net_name net} $macro_data_nets {
  $net setDoNotTouch 0
}

# Leftover hold misses
# repair_timing -hold can leave a few endpoints (RSZ-0064), here mostly scan inputs on the
# held nets into the macros. Each gets a delay cell right at its own pin, which leaves the
# macro pins on those nets as they were. A dlygate4sd3_1 adds about 0.8 ns at slow.
set leftovers [lmap path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
  -group_path_count 1000 -endpoint_path_count 1] {get_property $path endpoint}]
set leftover_index 0
foreach pin $leftovers {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock] || [get_property $pin slack_max] < 1.5} {
    utl::warn FLW 961 "hold at [get_full_name $pin] left as it is"
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name eco_hold_$leftover_index -net_name eco_hold_net_$leftover_index
  incr leftover_index
}

set hold_cells {}
set hold_masters {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before_hold [$inst getName]]} continue
  lappend hold_cells [$inst getName]
  dict incr hold_masters [[$inst getMaster] getName]
}
puts "hold cells added [llength $hold_cells], [format %.1f [cells_area $hold_cells]] um2: $hold_masters"

set macro_changes [macro_data_changes]
if {[llength $macro_changes]} {
  utl::error FLW 962 "repair changed the drivers of [llength $macro_changes] macro DIN and BM pins,\
    first [lindex $macro_changes 0]"
}

# Legalization
# Unchanged cells are locked, so only new and resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $cells_before $inst_name]} continue
  lassign [dict get $cells_before $inst_name] master location status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
log_cmd detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets
# Every net with a new, resized or moved cell on it, or a changed pin list, loses its wires,
# so the router draws it again from the new guides.
set touched {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $cells_before $inst_name]} {
    lassign [dict get $cells_before $inst_name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  set net_name [$net getName]
  if {![dict exists $nets_before $net_name] || [dict get $nets_before $net_name] ne [net_pins $net]} {
    dict set touched $net_name $net
  }
}
set rerouted 0
dict for {net_name net} $touched {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets to route again $rerouted"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${eco_step}_congestion.rpt

# Detailed route, with the flow's settings
set route_options {}
append_env_var route_options dbProcessNode -db_process_node 1
append_env_var route_options OR_SEED -or_seed 1
append_env_var route_options OR_K -or_k 1
append_env_var route_options VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_options VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_options DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_options REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_options DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_options -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_options $::env(DETAILED_ROUTE_ARGS)
}
lappend route_options -output_drc $::env(REPORTS_DIR)/${eco_step}_drc.rpt

# The router can stop on a pin of an untouched net beside a new cell (DRT-1231). Those nets
# lose their wires too, and the route runs again.
proc route_detailed {} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$::route_options} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} return

    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      lappend nets [[$::block findITerm $pin] getNet]
    }
    if {$attempt == 3 || ![llength $nets]} {
      error $message
    }
    utl::warn FLW 963 "$message: [llength $nets] more nets routed again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
route_detailed

# Antennas
# Rerouted long nets can break the antenna rules again. The diodes need free sites, so this
# comes before the fill.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_detailed
  incr antenna_rounds
}

# Antenna margin
# The GDS also counts each gate's own Metal1 and contacts, which the cells' LEFs leave out, and
# reads a ratio up to about 2.5 higher than check_antennas (201.9 against 199.5 at the SCD pin
# of u_delay.u_dly2.rdata[35], run r35). A gate within 10% of a limit gets a diode beside it,
# unless its net is at the fanout limit, and its net is routed again.
proc antenna_close_pins {report} {
  check_antennas -verbose -report_file $report
  set pins {}
  set ratio ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\(} $line -> inst_name pin_name]} {
      set pin [list $inst_name $pin_name]
    } elseif {[regexp {area ratio:\s+(\S+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {Required ratio:\s+(\S+)} $line -> required]} {
      if {$ratio ne "" && $required > 0 && $ratio > 0.9 * $required && $pin ni $pins} {
        lappend pins $pin
      }
      set ratio ""
    }
  }
  close $channel
  return $pins
}

set margin_diodes 0
for {set round 1} {$round <= 2} {incr round} {
  set close_pins [antenna_close_pins $::env(REPORTS_DIR)/${eco_step}_antenna_ratios.log]
  set skipped 0
  set guarded {}
  if {[llength $close_pins]} {
    global_route -start_incremental
  }
  foreach pin $close_pins {
    lassign $pin inst_name pin_name
    set gate [$block findInst $inst_name]
    if {$gate eq "NULL"} {
      utl::error FLW 921 "antenna report: no instance $inst_name"
    }
    set net [[$gate findITerm $pin_name] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {[[$gate getMaster] isBlock] || $loads >= 8} {
      incr skipped
      continue
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_margin_diode_$margin_diodes]
    [$diode findITerm A] connect $net
    set box [$gate getBBox]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    dict set guarded [$net getName] $net
    incr margin_diodes
  }
  utl::info FLW 922 "antenna margin, round $round: [llength $close_pins] gates within 10% of a limit,\
    [dict size $guarded] nets with a new diode, $skipped left (macro pin or fanout limit)"
  if {![dict size $guarded]} {
    if {[llength $close_pins]} {
      global_route -end_incremental
    }
    break
  }
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_margin_diode_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  global_connect
  dict for {net_name net} $guarded {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_detailed
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco_step}_antennas.log

# Antenna misses at macro inputs
# A diode must stand next to the pin that it protects, and the row of keep-out along a macro's
# pin edge leaves no site there: in r14 a write-data net kept a ratio of 210.88 (limit 200) at
# u_delay.u_dly2.u_macro/A_DIN[34] through three rounds. Such a macro pin takes its net from a
# buffer of its own just beyond the keep-out, so the wire into the macro is short. The buffer
# only delays the write data, whose hold it helps and whose setup has nanoseconds to spare.
set antenna_report [open $::env(REPORTS_DIR)/${eco_step}_antennas.log]
set macro_antenna_pins {}
while {[gets $antenna_report line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)/(\S+) \(} $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macro_antenna_pins [$inst findITerm $pin_name]
    }
  }
}
close $antenna_report
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set antenna_index 0
if {[llength $macro_antenna_pins]} {
  global_route -start_incremental
}
foreach iterm [lsort -unique $macro_antenna_pins] {
  set net [$iterm getNet]
  set macro [$iterm getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_antenna_$antenna_index]
  set buffered_net [odb::dbNet_create $block eco_antenna_net_$antenna_index]
  $iterm disconnect
  $iterm connect $buffered_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  lassign [$iterm getAvgXY] found x y
  set box [$macro getBBox]
  set y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + $row_height : [$box yMin] - 3 * $row_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach wired [list $net $buffered_net] {
    if {[$wired getWire] ne "NULL"} {
      odb::dbWire_destroy [$wired getWire]
    }
  }
  utl::info FLW 972 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: antenna, buffered"
  incr antenna_index
}
if {$antenna_index} {
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_antenna_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  remove_fillers
  log_cmd detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  route_detailed
  check_antennas -report_file $::env(REPORTS_DIR)/${eco_step}_antennas.log
}
if {![design_is_routed]} {
  utl::error FLW 964 "unrouted nets after the ECO"
}
set route_violations [drt::detailed_route_num_drvs]
puts "routing violations $route_violations"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {$route_violations > 0} {
  set output [file rootname $output]-failed.odb
}
write_db $output

extract_wires $output ${eco_step}_after
read_constraints
report_figures "after the ECO"
puts "hold cells added [llength $hold_cells], [format %.1f [cells_area $hold_cells]] um2"
if {$route_violations > 0} {
  utl::error FLW 965 "$route_violations routing violations after the ECO, database written to $output"
}
