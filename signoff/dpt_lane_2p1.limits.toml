# dpt_lane_2p1: the specification's limits for the hardened lane, 125 MHz grade, release 2.1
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

# Lane outline fixed at RTL freeze from 54% utilization: 1465.92 x 884.52 um
[[goal]]
figure = "die_area_um2"
max = 1297000

# Power recovery of release 2.1: the lane's workload power at the typical
# corner, 11% below release 2.0's 51.85 mW at 125 MHz
[[goal]]
figure = "power_mw"
max = 46.0
