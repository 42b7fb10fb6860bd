# ==========================================================================
# dpt_lane_eco.toml  Sign-off of the lane after the edge-fit ECO
# ==========================================================================

include = ["signoff/dpt_lane.limits.toml", "signoff/dpt_lane_eco.frozen.toml"]
design  = "$eco/src/designs/dpt_lane.json"
patience = 3

# The ECO's patched sources, synthesis and layout live under one folder
[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/dpt_lane.v"
def   = "$eco/dpt_lane/final.def"
gds   = "$eco/dpt_lane/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/dpt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpt_lane.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The budgets of release 1.0, which the four placements of the top rely on
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.15, 3.0]
output_ns = [-0.30, 3.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.15, 16.0]
output_ns = [-0.30, 16.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the lane's clock gates take their test enable from scan_en, and scan_mode stays in the port list that the plan fixes for every level"

# ---------------------------------------------------------------- frozen
# Release 1.0's routed lane is the start, in the included frozen table. The
# cells of the backtrack's old cost selection, which the ECO removed, are
# its exceptions.

# ---------------------------------------------------------------- goals
# Every ramp sample, edge lags included, in the edges run
[[goal]]
figure = "bench_ramp_error_samples"
max    = 0.35

[[goal]]
figure = "bench_ramp_strain_deviation"
max    = 150
