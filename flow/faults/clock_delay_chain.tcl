# Four delay cells ahead of one leaf net of the ring_clk tree
source flow/setup.tcl
source flow/common.tcl
open_stage $::env(CLOCK_DB)
set block [ord::get_db_block]

set sinks [lsort [lmap pin [all_registers -clock ring_clk -clock_pins] {get_full_name $pin}]]
set leaf [[$block findITerm [lindex $sinks 0]] getNet]
puts "delay chain ahead of [$leaf getName] ([llength [$leaf getITerms]] pins)"

# insert_buffer crashes while it makes up an instance name, so every stage
# is given one. Each stage goes in after the driver and takes over the leaf.
foreach stage {1 2 3 4} {
  insert_buffer -net [$leaf getName] -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name clock_fault_$stage -net_name clock_fault_$stage
}
write_db $::env(CLOCK_FAULT_DB)
