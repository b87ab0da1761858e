source flow/setup.tcl

# Routed database to DEF
# The DEF is written here rather than taken from the routing stage, so the
# stream always matches final.odb.
read_db $build_dir/final.odb
set stream_dir $build_dir/gds
file mkdir $stream_dir
write_def $stream_dir/$design.def

# Stream and merge
set stream_lefs [concat $tech_lef $cell_lef $memory_lefs]
set stream_gds [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach memory $memories {
  lappend stream_gds $kit/sg13g2_sram/gds/$memory.gds
}
exec klayout -zz -r flow/gds.py \
  -rd design=$design \
  -rd def_file=$stream_dir/$design.def \
  -rd gds_file=$build_dir/final.gds \
  -rd work_dir=$stream_dir \
  -rd lef_files=$stream_lefs \
  -rd gds_files=$stream_gds \
  >@ stdout 2>@ stderr
