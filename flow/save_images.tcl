# Pictures of the placed block, run from its build folder under openroad -gui

read_db placed.odb
# Offscreen, save_image writes nothing without an explicit area
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Layout: macros, cells, pins and blockages, without the supply straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/Signal" visible true
save_image -area $area -width 2000 placed_layout.png

# Cell density
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -width 2000 placed_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Estimated routing congestion
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $area -width 2000 placed_congestion.png

exit
