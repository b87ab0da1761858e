source flow/setup.tcl
source flow/common.tcl
source flow/repair.tcl
open_stage $build_dir/pdn.odb

# One tie cell for each constant pin
repair_tie_fanout sg13g2_stdcell_$corner/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_$corner/sg13g2_tiehi/L_HI

# Global placement
# The timing-driven mode keeps its own buffering, which serves the wide
# fanouts of the detector far better than repair_design alone.
global_placement -timing_driven -density 0.65
source flow/stitch.tcl

# Ports and repair
# Liberty allows slews far beyond 1 ns, and single-drive gates were left
# driving long wires of the ACS loop at 2 ns, so repair holds them to
# 0.75 ns. repair_design leaves a net held constant alone, and scan_en,
# held low by the functional SDC, reached 4,812 scan pins unbuffered at a
# slew of 270 ns, so it is freed for that step.
buffer_ports
estimate_parasitics -placement
set_max_transition 0.75 [current_design]
free_scan_enable
repair_design
hold_scan_enable
repair_timing -setup
remove_rebuffer_chains
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/place.odb

# Reports
estimate_parasitics -placement
source scripts/density.tcl
source scripts/timing.tcl
