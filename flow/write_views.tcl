# Parasitics and timing view of the routed block at one corner
# Each corner has a session of its own: with several loaded, the fast view took the slow
# corner's clock-to-output, which would hide hold misses at the top.

set corner $::env(VIEW_CORNER)
set views $::env(HANDOFF_DIR)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Extraction
# The kit ships one OpenRCX rule set; the slow and fast corners scale it by the spread of
# its bounding rule sets, as flow/layer_rc.tcl does for the estimates. adjust_rc scales the
# parasitics already extracted, so it comes after extract_parasitics. Ahead of it, every
# corner got the nominal values.
set ::env(CORNERS) $corner
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
set scale [expr {[dict exists $corner_scale $corner] ? [dict get $corner_scale $corner] : 1.0}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $views/sk_flagger_$corner.spef
read_spef -corner $corner $views/sk_flagger_$corner.spef

# Timing model
# The constraints are read without their driving cells, which write_timing_model would
# count into every arc. The test pins are left free, as in the flow's mode, so the one
# model per corner carries the arcs of func and of shift.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The SDC's port loads, read after the SPEF, stay in the output delays that the model is
# built from until the SPEF is read again. Left there, they added up to 0.12 ns to the clock
# to output at slow, and the chip's own load then came on top.
read_spef -corner $corner $views/sk_flagger_$corner.spef
set liberty $views/sk_flagger_$corner.lib
write_timing_model -library_name sk_flagger_$corner -cell_name sk_flagger $liberty

# Supply pins
# write_timing_model lists VDD and VSS as signal inputs. They become pg_pins, so that the
# chip's tools don't take them for inputs left unconnected.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "no nom_voltage in $liberty"
}
set supply_pin {pg_pin("%s") {
      voltage_name : %s;
      pg_type : %s;
    }}
foreach {net type} {VDD primary_power VSS primary_ground} {
  set first [string first "pin(\"$net\")" $text]
  set last [string first "\}" $text $first]
  if {$first < 0 || $last < 0} {
    error "no $net pin in $liberty"
  }
  set text [string replace $text $first $last [format $supply_pin $net $net $type]]
}
set supplies "&\\1voltage_map(VDD, $voltage);\n\\1voltage_map(VSS, 0.0);\n"
if {![regsub {\n( *)nom_voltage[^\n]*\n} $text $supplies text]} {
  error "no nom_voltage line in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
