source flow/setup.tcl
set_thread_count 4
set handoff_dir $build_dir/handoff

proc check_view {file pattern} {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file was not written"
  }
  if {[catch {exec grep -q -m 1 -E $pattern $file}]} {
    error "$file has no line matching '$pattern'"
  }
  puts "wrote $file, [file size $file] bytes"
}

read_liberty $cell_lib
foreach lib $memory_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
file mkdir $handoff_dir

# Netlists
# The plain netlist serves simulation and timing at the top. LVS of the
# block and any power-aware check need the supply connections as well.
write_verilog $handoff_dir/$design.v
check_view $handoff_dir/$design.v "^module $design"
write_verilog -include_pwr_gnd $handoff_dir/$design.pg.v
check_view $handoff_dir/$design.pg.v "^ *inout VDD;"

# Abstract
# Every layer the block uses is closed over the whole outline, so the top
# routes over the block only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
check_view $handoff_dir/$design.lef "^MACRO $design"

# Parasitics
# The kit's extraction rules hold a single, nominal process corner and no
# worst or best RC, so every timing corner gets the same extraction.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set spef $handoff_dir/${design}_typ_1p20V_25C.spef
write_spef $spef
check_view $spef "^\\*D_NET"
foreach view {slow_1p08V_125C fast_1p32V_m40C} {
  file copy -force $spef $handoff_dir/${design}_$view.spef
}
