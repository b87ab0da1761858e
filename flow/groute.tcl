source flow/setup.tcl
source flow/common.tcl
open_stage $build_dir/place.odb

route_globally $build_dir/congestion.rpt
write_db $build_dir/groute.odb

# Reports
estimate_parasitics -global_routing
source scripts/timing.tcl
