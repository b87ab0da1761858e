source flow/setup.tcl
source flow/common.tcl
source flow/repair.tcl
open_stage_corners $build_dir/place.odb

# Clock trees
# Liberty allows a fanout of 8 on every net, clock nets included, so the
# leaf clusters hold 8 sinks at most and the trunk is buffered every 100 um.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with the clocks propagated.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Setup, then hold at both corners
set_max_transition 0.75 [current_design]
repair_design
repair_timing -setup
remove_rebuffer_chains
free_scan_enable
repair_timing -hold -hold_margin 0.10
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/cts.odb

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5
source scripts/density.tcl
source scripts/timing.tcl
