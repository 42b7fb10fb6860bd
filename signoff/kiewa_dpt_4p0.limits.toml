# kiewa_dpt_4p0: the specification's limits for the top level, 125 MHz, release 4.0 (area recovery)
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # half of the 3% rail limit, the rest is the lane's

[timing]
max_delay_ns = 8.00            # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.6, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# RF input from the abutting frame-buffer controller
[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Output to the scan converter across the die
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Other ports in functional mode, half a period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.00]
output_ns = [0.0, 4.00]

# Scan shift, 40% of the 40 ns shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Outline fixed at release 4.0's RTL freeze from 54% utilization in the
# lanes: 3589.92 x 1824.06 um, 1.97:1
[[goal]]
figure = "die_area_um2"
max = 6549000

[[goal]]
figure = "bench_samples_per_cycle"
min = 3.7

[[goal]]
figure = "bench_latency_cycles"
max = 600

# Release 2.1's workload power at the typical corner, held as a ceiling
[[goal]]
figure = "power_mw"
max = 235.0

# Area recovery of release 4.0: the top's own standard-cell area at sign-off,
# 15% below release 2.1's 455,081 um2 with the same function, lag count,
# memories, scan and spare cells
[[goal]]
figure = "cell_area_um2"
max = 387000
