source flow/setup.tcl
source flow/common.tcl
source flow/repair.tcl
set ::clock_tree_built 1
open_stage_corners $build_dir/cts.odb

# Global route
route_globally $build_dir/congestion_first.rpt
estimate_parasitics -global_routing

# Repair against global-route parasitics
# Each round of changes is legalized and rerouted incrementally.
set_max_transition 0.75 [current_design]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Setup repair here sizes and swaps only. Buffering at this stage strings
# rebuffer chains again, and removing buffers crashes the global router
# whether or not an incremental session is open. Buffer removal is left
# out as well, because in the first closure round it took out 77 to 83
# repeaters of long nets from the read registers.
estimate_parasitics -global_routing
repair_timing -setup -skip_buffering -skip_buffer_removal
free_scan_enable
repair_timing -hold -hold_margin 0.10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Final global route
# Incremental rerouting after the repairs ended with edges over capacity,
# so the guides come from a full route, which must end without overflow.
# The router itself is the judge: without -allow_congestion it stops the
# stage when any layer is left over its capacity. Its congestion file
# also lists gcells whose projected usage, all layers summed, tops their
# summed capacity. In closure round 5 the final revision's route left one
# such gcell (usage 21 of 20) while no layer was over capacity (the
# router's total overflow 0); such entries are printed here and stand in
# the record, but do not stop the stage.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set upper_reserve 0.15
# The derivative's route leaves edges one track over in the channel
# between its two rows of symbol and record memories, which takes the
# record memories' pins and the east ports' nets, while Metal4 and Metal5
# are about a fifth used. With the record reference's logic in that
# channel, reserves of 5% on the upper layers and 45% on Metal3 left 16
# such edges (Metal3 4, Metal5 12), so the derivative keeps no reserve on
# its upper layers and 40% on Metal3.
if {$design eq "fulmar_mfa_acs8"} {
  set upper_reserve 0.0
  set_global_routing_layer_adjustment Metal3 0.40
}
set_global_routing_layer_adjustment Metal4-Metal5 $upper_reserve
file delete -force $build_dir/congestion_grt.rpt
global_route -congestion_report_file $build_dir/congestion_grt.rpt -verbose
if {[file exists $build_dir/congestion_grt.rpt] && [file size $build_dir/congestion_grt.rpt] > 0} {
  set file [open $build_dir/congestion_grt.rpt]
  puts "gcells over their summed capacity, no layer over its own:\n[read $file]"
  close $file
}

# Antennas
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $build_dir/grt_antennas.rpt

# Fill
# Fill goes in ahead of detailed routing, so the router sees it. Decap
# cells are left out because they break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_floating_cells
write_db $build_dir/grt.odb

# Reports
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5
source scripts/timing.tcl
