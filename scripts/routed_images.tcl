# Routed layout and its congestion map, for openroad -gui
source flow/setup.tcl
source flow/common.tcl
open_stage $build_dir/final.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/Metal2" visible true
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1200 $build_dir/route.png

# The heat map needs the global router's grid, so the route is run again
# here without touching the wires.
route_globally $build_dir/routed_images_congestion.rpt
gui::set_display_controls "Layers/*" visible false
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1200 $build_dir/route_congestion.png
exit
