# Cell counts by unit: the flow's synthesis kept hierarchical, for the
# plan's size table. Run as DESIGN=top BUILD_DIR=folder yosys -c scripts/synth_units.tcl
yosys -import
source flow/setup.tcl
file mkdir $build_dir

set synth_dont_use [concat $dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlygate*
}]
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}

foreach lib $memory_libs {
  read_liberty -lib -ignore_miss_func $lib
}
read_liberty -lib $cell_lib
read_slang -f rtl/files.f --top $design --ignore-assertions --keep-hierarchy
hierarchy -check -top $design

# Every unit stays a module of its own. The detector is kept whole unless
# UNITS_DETECTOR is "apart", because its parts fold with the reference
# table only inside one module.
if {![info exists ::env(UNITS_DETECTOR)] || $::env(UNITS_DETECTOR) ne "apart"} {
  setattr -mod -set keep_hierarchy 1 *
  setattr -mod -unset keep_hierarchy mfa_bmu* mfa_acs* mfa_cpm_mod* mfa_loops* mfa_accum* mfa_ref_table*
  flatten
}
synth -top $design
opt -purge
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
set constraints $build_dir/abc_units.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script flow/abc.script -liberty $cell_lib {*}$dont_use_args -constr $constraints
setattr -unset keep w:*
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -q -o $build_dir/synth_units.json stat -json -liberty $cell_lib
