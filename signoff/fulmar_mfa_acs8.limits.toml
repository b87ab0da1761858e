# Fulmar-MFA derivative with 8 ACS units (two cycles per trellis step):
# targets from the specification, with the outline fixed at its RTL freeze.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# Core clock: 117.5 MHz in functional mode, 25 MHz tester clock in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Control ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Sample input: the capture controller sits far away
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Record output to the DMA
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# Decided-symbol output to the protocol decoder
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# Control ring, both modes
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port in scan shift, against the 40 ns tester clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Burst period in the sustained workload, two cycles per step
[[goal]]
figure = "bench_burst_cycles"
max = 2300

# Clock and reset ports in functional mode: drive only, no budget
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# Outline fixed at the derivative's RTL freeze: die 2,148.00 x 1,440.18 um
# (3,093,507 um2), sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 3094000
