source flow/setup.tcl
source flow/common.tcl
source flow/repair.tcl
set ::clock_tree_built 1
open_stage_corners $build_dir/$::env(ECO_FROM).odb

# Fresh guides for the second pass
# The diodes and repairs of the first pass left guides that reach fewer
# pins than their nets have, and the resizer of the second pass stopped on
# the first such net (RSZ-0074, a route to 5 pins of 6). A full global
# route gives every net a guide again. The detailed routes are kept.
route_globally $build_dir/$::env(ECO_TO)_congestion.rpt
write_db $build_dir/$::env(ECO_TO).odb
file copy -force $build_dir/$::env(ECO_FROM).spef $build_dir/$::env(ECO_TO).spef
