# dpt_lane_4p0: the specification's limits for the hardened lane, 125 MHz, release 4.0 (area recovery)
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000

[limits]
ir_drop_pct = 1.5              # half of the 3% rail limit, the rest is the top's

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Lane outline fixed at release 4.0's RTL freeze from 54% utilization:
# 1390.56 x 873.18 um
[[goal]]
figure = "die_area_um2"
max = 1215000

# Release 2.1's workload power at the typical corner, held as a ceiling
[[goal]]
figure = "power_mw"
max = 46.0

# Area recovery of release 4.0: the lane standard-cell area at sign-off,
# 10% below release 2.1's 384,070 um2 with the same function, lag count,
# memories, scan and spare cells
[[goal]]
figure = "cell_area_um2"
max = 346000
