# A delay cell below each useful-skew buffer that drives registers
source flow/setup.tcl
source flow/common.tcl
open_stage $::env(CLOCK_DB)

set leaves {}
foreach buffer [get_cells -quiet clk_skew_*_buffer*] {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set chained 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match clk_skew_*_buffer* [get_name [$pin instance]]]} {
      set chained 1
    }
  }
  if {!$chained} {
    lappend leaves [get_name $net]
  }
}
if {![llength $leaves]} {
  error "no useful-skew buffer drives a leaf"
}

# insert_buffer crashes while it makes up an instance name, so every cell
# is given one.
set index 0
foreach leaf [lsort $leaves] {
  insert_buffer -net $leaf -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name clock_fault_skew_$index -net_name clock_fault_skew_$index
  incr index
}
puts "skew offset delay on [llength $leaves] leaves"
write_db $::env(CLOCK_FAULT_DB)
