# Pictures of the routed block, run from its build folder under openroad -gui
# PICTURE selects one, since each reads its own database: congestion, layout or clock.

set picture $::env(PICTURE)
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set project_root [file dirname [file dirname [file normalize [info script]]]]
read_db $results/[expr {$picture eq "congestion" ? "5_1_grt.odb" : "6_final.odb"}]
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

if {$picture eq "congestion"} {
  # The heat map needs the router's own grid, so the routes are built again with the stage's
  # layer capacities. The rest of that stage's hook edits the design, so only those lines are run.
  set hook [open $project_root/flow/global_route.tcl]
  foreach line [split [read $hook] "\n"] {
    if {[string match "set_global_routing_layer_adjustment *" $line]} {
      eval $line
    }
  }
  close $hook
  global_route
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width 1000 global_route_congestion.png
} elseif {$picture eq "clock"} {
  # Clock tree: the routed clock nets over the macros and the clock buffers
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -area $area -width 1000 routed_clock_tree.png
} else {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -area $area -width 1000 routed_layout.png
}

exit
