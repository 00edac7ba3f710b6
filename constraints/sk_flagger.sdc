# Timing constraints of sk_flagger in func and shift, and for the flow with the test pins free

set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "sk_flagger.sdc: unknown mode $mode"
}

# Core clock
set period [expr {$mode eq "shift" ? 40.0 : 8.658}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Ideal clocks before the tree: the macros' early clock as flow/cts.tcl builds it at slow,
  # so that placement sees the paths into the macros short of their 1.16 ns.
  set macro_clock_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]] {
    if {[string match {*/[AB]_CLK} [get_full_name $pin]]} {
      lappend macro_clock_pins $pin
    }
  }
  set_clock_latency -1.16 $macro_clock_pins
  # The built tree costs the worst register paths about 0.1 ns of skew and clock derate
  # (r17, on the tree stage's database: WNS +0.553 ns with ideal clocks and the built tree's
  # 0.26 ns of uncertainty, +0.455 ns with the tree propagated).
  set_clock_uncertainty -setup 0.36 [get_clocks clk]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
if {$mode eq "func"} {
  # Functional mode holds scan shift and the reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode takes reset through the synchronizer.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every register on a chain and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode takes reset straight from the pin.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set data_inputs [get_ports {west_* rst_n scan_en test_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_budget [expr {0.4 * $period}]

# West: channelizer
set west_inputs [get_ports west_*]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $test_budget $west_inputs
} else {
  set_input_delay {*}$outside -max 3.5 $west_inputs
}
set_input_delay {*}$outside -min 0.0 $west_inputs

# East: dedispersion engine
set east_outputs [get_ports east_*]
if {$mode eq "shift"} {
  set_output_delay {*}$outside -max $test_budget $east_outputs
} else {
  set_output_delay {*}$outside -max 4.3 $east_outputs
}
set_output_delay {*}$outside -min 0.0 $east_outputs

# South: scan and test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# South: reset
# rst_n is asynchronous to clk, so it gets a bound in place of a budget: the part of the
# cycle that a test-pin budget leaves, from the pin to every reset pin it reaches.
set_max_delay -ignore_clock_latency [expr {$period - $test_budget}] -from [get_ports rst_n]
# No hold check on the asynchronous reset; the synchronizer releases it.
set_false_path -hold -from [get_ports rst_n]
