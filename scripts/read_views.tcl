# Hand-off views read back as the chip reads them, one step a session

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set out $::env(VIEWS_OUT)

# Figures of the model may differ from the block's by this much (ns)
set tolerance 0.010

set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL  $text"
}

proc finish {label} {
  global failures
  if {[llength $failures]} {
    puts "VIEWS FAIL $label: [llength $failures] items failed"
    exit 1
  }
  puts "VIEWS PASS $label"
  exit 0
}

proc microns {value} {
  global units
  return [expr {$value / double($units)}]
}

# Port figures
# Setup and hold at an input are the data delay less the capture clock's latency plus the
# check's margin, over every clocked endpoint, as write_timing_model takes them; clock to
# output is the arrival at the pin. Exceptions such as the reset's bound order endpoints by
# slack differently, so all of their endpoints are read.
proc input_figure {port side} {
  set ends [find_timing_paths -from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_path_delay]} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 200000 -endpoint_path_count 1]
      break
    }
  }
  set worst {}
  foreach end $ends {
    if {[$end target_clk] eq "NULL"} continue
    set start [lindex [get_property $end points] 0]
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property $start arrival]}]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set figure [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
    if {$worst eq {} || $figure > $worst} {
      set worst $figure
    }
  }
  return [expr {$worst eq {} ? "none" : [format %.4f $worst]}]
}

proc output_figure {port side} {
  set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.4f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
}

proc port_names {ports} {
  return [lsort [lmap port $ports {get_full_name $port}]]
}

proc port_figures {path} {
  set channel [open $path w]
  puts $channel "clk period [get_property [get_clocks clk] period]"
  foreach port [port_names [all_inputs -no_clocks]] {
    puts $channel "$port setup [input_figure [get_ports $port] max]"
    puts $channel "$port hold [input_figure [get_ports $port] min]"
  }
  foreach port [port_names [all_outputs]] {
    puts $channel "$port late [output_figure [get_ports $port] max]"
    puts $channel "$port early [output_figure [get_ports $port] min]"
    puts $channel "$port load [format %.4f [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]]"
  }
  close $channel
}

proc spef_capacitance {path} {
  set total 0.0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set total [expr {$total + [lindex $line 2]}]
    }
  }
  close $channel
  return $total
}

proc read_figures {path} {
  set figures {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign $line port kind value
    dict set figures $port $kind $value
  }
  close $channel
  return $figures
}

# Abstract
# The LEF goes into a fresh session with the kit's technology and cell LEFs. Sides and
# layers are held to the interface specification, shapes to the final database's terminals.
if {$step eq "abstract"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
  read_lef $kit/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell.lef
  read_lef $views/sk_flagger.lef
  set tech [[ord::get_db] getTech]
  set units [$tech getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sk_flagger]
  if {$master eq "NULL"} {
    fail "abstract: no macro sk_flagger in $views/sk_flagger.lef"
    finish abstract
  }

  set final [odb::dbDatabase_create]
  odb::read_db $final $::env(VIEWS_DATABASE)
  set block [[$final getChip] getBlock]
  set final_units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set die_width [expr {[$die dx] / double($final_units)}]
  set die_height [expr {[$die dy] / double($final_units)}]
  puts [format "outline %.3f x %.3f um, class %s; final database %.3f x %.3f um" \
    $width $height [$master getType] $die_width $die_height]
  if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail "outline: the LEF's size differs from the final database's die"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "outline: class [$master getType], not BLOCK"
  }

  # Shapes of the final database, by terminal
  set expected {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.3f [expr {$value / double($final_units)}]}]]
      }
    }
    dict set expected [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
  }

  # Pins
  set edges {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [microns $value]}]]
      }
    }
    set shapes [lsort $shapes]
    if {![dict exists $expected $name]} {
      fail "pin $name: in the LEF, not in the final database"
      continue
    }
    lassign [dict get $expected $name] type direction database_shapes
    dict unset expected $name
    if {[$mterm getSigType] ne $type || [$mterm getIoType] ne $direction} {
      fail "pin $name: [$mterm getSigType] [$mterm getIoType] in the LEF, $type $direction in the database"
    }
    if {$shapes ne $database_shapes} {
      fail "pin $name: shapes $shapes in the LEF, $database_shapes in the database"
    }
    if {![llength $shapes]} {
      fail "pin $name: no shape"
      continue
    }

    # Supply pins on TopMetal1 only
    if {$type in {POWER GROUND}} {
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      puts [format "supply %-4s %-6s %3d shapes on %s" $name $type [llength $shapes] [join $layers ", "]]
      if {$layers ne "TopMetal1"} {
        fail "pin $name: supply shapes on $layers, not on TopMetal1 alone"
      }
      continue
    }

    # Signal pins on the side that the specification gives, on a layer that runs across it
    if {[string match west_* $name]} {
      set side west
    } elseif {[string match east_* $name]} {
      set side east
    } else {
      set side south
    }
    foreach shape $shapes {
      lassign $shape layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      set touches {}
      if {$x0 <= 0} { lappend touches west }
      if {$x1 >= $width} { lappend touches east }
      if {$y0 <= 0} { lappend touches south }
      if {$y1 >= $height} { lappend touches north }
      if {$touches ne $side} {
        fail "pin $name: on the [join $touches {, }] edge, not on the $side edge alone"
      }
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        fail [format "pin %s: reaches %.3f um outside the outline" $name \
          [tcl::mathfunc::max [expr {-$x0}] [expr {-$y0}] [expr {$x1 - $width}] [expr {$y1 - $height}]]]
      }
      set across [expr {$side eq "south" ? "VERTICAL" : "HORIZONTAL"}]
      if {$layer_name ni {Metal2 Metal3 Metal4 Metal5} || [$layer getDirection] ne $across} {
        fail "pin $name: on $layer_name ([$layer getDirection]), not on a [string tolower $across] signal layer"
      }
      set along [expr {$side eq "south" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      dict lappend edges $side [list $along $name $layer_name [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
  }
  dict for {name values} $expected {
    fail "pin $name: in the final database, not in the LEF"
  }

  # Pin map, from the west end of the south edge and the south end of the side edges
  dict for {side pins} $edges {
    set pins [lsort -real -index 0 $pins]
    set pitches {}
    set previous {}
    foreach pin $pins {
      lassign $pin along name layer_name pin_width pin_height
      set spacing [expr {$previous eq {} ? {} : [format %.2f [expr {$along - $previous}]]}]
      puts [format "pin   %-5s %-8s %-14s %9.3f um  %.2f x %.2f  %s" $side $layer_name $name $along \
        $pin_width $pin_height $spacing]
      if {$spacing ne {}} {
        lappend pitches $spacing
      }
      set previous $along
    }
    puts [format "side  %-5s %2d pins from %.3f to %.3f um, spacing %.2f to %.2f um" $side [llength $pins] \
      [lindex $pins 0 0] [lindex $pins end 0] [tcl::mathfunc::min {*}$pitches] [tcl::mathfunc::max {*}$pitches]]
  }

  # Obstructions; TopMetal2 is the chip's
  set blocked {}
  foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] \
      [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  dict for {layer_name boxes} $blocked {
    puts "obstruction $layer_name: [join $boxes {; }]"
  }
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $blocked $layer_name]} {
      fail "obstruction: none on $layer_name, which the block uses"
    }
  }
  if {[dict exists $blocked TopMetal2]} {
    fail "obstruction: on TopMetal2, which is the chip's"
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          fail "pin [$mterm getName]: a shape on TopMetal2, which is the chip's"
        }
      }
    }
  }
  finish abstract
}

# Block
# The final database with the corner's own SPEF from the views and the flow's libraries, in
# the mode the Liberty was written in. Derates go, since write_timing_model leaves them out
# of the model.
if {$step eq "block"} {
  set corner $::env(VIEWS_CORNER)
  set corner_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
  lassign [dict get $corner_files $corner] cell_library sram_corner
  define_corners $corner
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_library.lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  read_db $::env(VIEWS_DATABASE)

  # Parasitics of the corner, against the typical SPEF by the corner scale of the flow
  set ::env(CORNERS) $corner
  source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
  set scale [expr {[dict exists $corner_scale $corner] ? [dict get $corner_scale $corner] : 1.0}]
  set capacitance [spef_capacitance $views/sk_flagger_$corner.spef]
  set typical [spef_capacitance $views/sk_flagger_typ.spef]
  puts [format "parasitics %-4s %.2f pF of net capacitance, %.4f of the typical SPEF's (scale %.4f)" \
    $corner $capacitance [expr {$capacitance / $typical}] $scale]
  if {abs($capacitance / $typical - $scale) > 0.002} {
    fail "parasitics at $corner: [format %.4f [expr {$capacitance / $typical}]] of the typical capacitance, not [format %.4f $scale]"
  }
  read_spef -corner $corner $views/sk_flagger_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  unset_timing_derate

  # The SDC's port loads count only once the SPEF is read again after them
  read_spef -corner $corner $views/sk_flagger_$corner.spef
  port_figures $out/block_$corner.txt

  # Clock at the registers and the macros, for the integration notes
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
    if {[string match RM_IHPSG13_* $cell]} {
      lappend macros $arrival
    } elseif {![string match sg13g2_*gcp* $cell]} {
      lappend registers $arrival
    }
  }
  if {![llength $registers] || ![llength $macros]} {
    fail "clock: no arrival at the registers or the macros at $corner"
  } else {
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "clock %-4s registers %d, %.3f to %.3f ns, mean %.3f ns; macros %d, %.3f to %.3f ns early" \
      $corner [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean \
      [llength $macros] [expr {$mean - [tcl::mathfunc::max {*}$macros]}] [expr {$mean - [tcl::mathfunc::min {*}$macros]}]]
  }
  finish "block at $corner"
}

# Model
# The corner's Liberty alone, as one instance in a top of the same ports, timed at the
# ports with the same clock and loads, and compared with the block's figures.
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  read_liberty $views/sk_flagger_$corner.lib
  set cell [get_lib_cells */sk_flagger]
  if {![llength $cell]} {
    fail "model: no cell sk_flagger in $views/sk_flagger_$corner.lib"
    finish "model at $corner"
  }

  # Top
  set pins [get_lib_pins [get_full_name $cell]/*]
  set names {}
  set declarations {}
  foreach pin $pins {
    set name [get_name $pin]
    if {[string first "\[" $name] >= 0} continue
    set range {}
    if {[$pin is_bus]} {
      set bits {}
      foreach member $pins {
        if {[regexp "^$name\\\[(\\d+)\\\]\$" [get_name $member] -> bit]} {
          lappend bits $bit
        }
      }
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $pin direction] $range$name;"
  }
  set top $out/top_$corner.v
  set channel [open $top w]
  puts $channel "module sk_flagger_top ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  sk_flagger u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  link_design sk_flagger_top

  set block [read_figures $out/block_$corner.txt]
  create_clock -name clk -period [dict get $block clk period] [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  foreach port [port_names [all_outputs]] {
    set_load [dict get $block $port load] [get_ports $port]
  }
  port_figures $out/model_$corner.txt
  set model [read_figures $out/model_$corner.txt]

  # Comparison
  set table [open $out/compare_$corner.txt w]
  puts $table [format "%-14s %-6s %10s %10s %9s" port figure block model difference]
  set worst 0.0
  set compared 0
  dict for {port kinds} $block {
    dict for {kind value} $kinds {
      if {$kind in {period load}} continue
      incr compared
      set other [expr {[dict exists $model $port $kind] ? [dict get $model $port $kind] : "none"}]
      set difference {}
      if {$value ne "none" && $other ne "none"} {
        set difference [format %+.4f [expr {$other - $value}]]
        set worst [expr {max($worst, abs($difference))}]
      }
      puts $table [format "%-14s %-6s %10s %10s %9s" $port $kind $value $other $difference]
      if {($value eq "none") != ($other eq "none")} {
        fail "$port $kind at $corner: $value in the block, $other in the model"
      } elseif {$difference ne {} && abs($difference) > $tolerance} {
        fail "$port $kind at $corner: $value ns in the block, $other ns in the model"
      }
    }
  }
  dict for {port kinds} $model {
    if {![dict exists $block $port]} {
      fail "$port at $corner: a port of the model, not of the block"
    }
  }
  close $table
  puts [format "compared %d figures at %s, largest difference %.4f ns (at most %.3f)" \
    $compared $corner $worst $tolerance]
  finish "model at $corner"
}

error "read_views.tcl: unknown step $step"
