source flow/setup.tcl
source flow/common.tcl
source flow/repair.tcl
set ::clock_tree_built 1
open_stage_corners $build_dir/grt.odb

# Detailed route
set route_options [list \
  -output_drc $build_dir/drt_violations.rpt \
  -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$route_options

# Antennas left after routing
# Each round places diodes on the nets that still break a ratio and routes
# again; the router only touches what changed.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/drt_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Reports
# Parasitics are extracted with the kit's rules, at their maximum for the
# slow corner and minimum for the fast one.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5
source scripts/timing.tcl
