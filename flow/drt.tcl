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
# They are reported, not repaired, because fill already stands in the
# rows. A diode that finds no room fails legalization after it has been
# connected, and left that way it broke placement, the grid and the
# parasitics of its net.
check_antennas -report_file $build_dir/drt_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Reports
# Sign-off extracts parasitics for every corner. Here global-route
# estimates give a first look.
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5
source scripts/timing.tcl
