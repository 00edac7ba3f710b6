# Picture of a metal-only change: its new nets and the spares it uses, highlighted over the placed cells
# Run under openroad -gui with CHANGE_ODB, CHANGE_PATCH and CHANGE_PNG; CHANGE_EXTRA_NETS, if set,
# names more nets to highlight in the third colour (such as the nets that the antenna rounds rerouted)

read_db $::env(CHANGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Layers/*" visible true

# New nets in the first highlight colour, used spares in the second
set channel [open $::env(CHANGE_PATCH)]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] eq "net"} {
    select -type Net -name [string map {\\ {}} [lindex $words 1]] -highlight 0
  }
  if {[lindex $words 0] eq "connect" && [string match spare_c* [lindex $words 1]]} {
    select -type Inst -name [lindex $words 1] -highlight 1
  }
}
close $channel
if {[info exists ::env(CHANGE_EXTRA_NETS)]} {
  foreach net_name $::env(CHANGE_EXTRA_NETS) {
    if {[$block findNet $net_name] eq "NULL"} {
      error "CHANGE_EXTRA_NETS: no net $net_name"
    }
    select -type Net -name $net_name -highlight 2
  }
}
save_image -area $area -width 1000 $::env(CHANGE_PNG)
exit
