source flow/setup.tcl
set_thread_count 4
set handoff_dir $build_dir/handoff
set mode $::env(HANDOFF_MODE)

read_liberty $cell_lib
foreach lib $memory_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $handoff_dir/${design}_$corner.spef

# Constraints as applied
# The port budgets are taken against the mean arrival of the routed tree at
# the slow corner. Writing them out resolves that reference to a register
# pin, so the file stands without the clock-arrival procedures read by the
# source constraints.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $handoff_dir/${design}_$mode.sdc

set clocks [exec grep -c {^create_clock} $handoff_dir/${design}_$mode.sdc]
puts "wrote $handoff_dir/${design}_$mode.sdc, $clocks clocks"
