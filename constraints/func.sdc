# Functional mode

# Clocks
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# The flow sets this once the tree is built and reads the file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls are low whenever the block runs its function, so the scan
# muxes and the reset bypass are fixed and only functional paths are timed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# clk: sample input
set sample_inputs [get_ports {smp_valid smp_data[*] smp_first smp_last}]
set_input_delay {*}$core_clock -max 4.3 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 4.3 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# clk: record output
set_input_delay {*}$core_clock -max 3.4 [get_ports rec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_clock -max 3.4 $record_outputs
set_output_delay {*}$core_clock -min 0.0 $record_outputs

# clk: symbol output
set_input_delay {*}$core_clock -max 3.8 [get_ports sym_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$core_clock -max 3.8 $symbol_outputs
set_output_delay {*}$core_clock -min 0.0 $symbol_outputs

# clk: scan chains 0 to 7
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 4.3 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 4.3 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

# clk: pass configuration into the branch metrics
# modulation loads when a pass starts and reaches all 448 branch-metric
# registers through the reference table, so they get two cycles. No pair
# may be in the detector's input, branch-metric or ACS stage when a pass
# starts, so the metrics captured in the first cycle after the load are
# never read by an ACS step, and the init of the pass's first pair sets the
# ACS state again. Hold stays on the launch edge.
# Assertion in mfa_detector
set_multicycle_path -setup 2 -from [get_cells *u_detector.modulation*_reg] -to [get_cells *u_detector.branch_metric*_reg]
set_multicycle_path -hold 1 -from [get_cells *u_detector.modulation*_reg] -to [get_cells *u_detector.branch_metric*_reg]

# ring_clk: control ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_start}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_start}]
set_input_delay {*}$ring_clock -max 14.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 14.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# ring_clk: scan chain 8
set_input_delay {*}$ring_clock -max 4.3 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 4.3 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# Resets
# rst_n and ring_rst_n are asserted at any time, with no relation to either
# clock, and each is released through its own synchronizer. Their paths to
# the synchronizers' clear pins are bounded instead of timed, and they have
# no hold check because release is resampled by two flops.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous, and every path between them ends on a
# synchronizer's first stage or on a handshake's held word, which is stable
# while it is copied. The bound keeps the held word's skew below one clk
# period, ahead of the synchronized request or acknowledge that enables
# the copy, and hold has no meaning between the two clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
