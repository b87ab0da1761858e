# Placement and routing congestion pictures, for openroad -gui
source flow/setup.tcl
source flow/common.tcl
open_stage $build_dir/place.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1200 $build_dir/place.png

# The heat map needs the router's own grid, so the route is run again here.
route_globally $build_dir/images_congestion.rpt
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1200 $build_dir/congestion.png
exit
