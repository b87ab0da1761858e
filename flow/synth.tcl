yosys -import
source flow/setup.tcl
file mkdir $build_dir

# Every plain flop maps to sg13g2_dfrbpq_1, whose scan twin replaces it
# after the floorplan. Delay cells are left to hold repair.
set synth_dont_use [concat $dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlygate*
}]
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read
foreach lib $memory_libs {
  read_liberty -lib -ignore_miss_func $lib
}
read_liberty -lib $cell_lib
set params {}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach param $::env(SYNTH_PARAMS) {
    lappend params -G $param
  }
}
read_slang -f rtl/files.f --top $design --ignore-assertions {*}$params
hierarchy -check -top $design

# Generic synthesis
synth -top $design -flatten
opt -purge

# Map
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1
setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script flow/abc.script -liberty $cell_lib {*}$dont_use_args -constr $constraints
splitnets

# The adders keep their group carries through mapping, so that ABC leaves
# their trees alone. Carries that feed nothing go once mapping is done.
setattr -unset keep w:*
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Check and write
tee -o $build_dir/synth_check.txt check -assert -mapped
tee -o $build_dir/synth_stat.txt stat -liberty $cell_lib
tee -q -o $build_dir/synth_stat.json stat -json -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
