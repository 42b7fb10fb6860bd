# ==========================================================================
# dpt_lane_4p0.toml  Sign-off of the lane, release 4.0
# ==========================================================================

include = "signoff/dpt_lane_4p0.limits.toml"
design  = "build/r4p0/dpt_lane.json"
patience = 3

# Release 4.0's tree holds its own RTL and floorplan settings over release
# 2.2's testbench, and its build folder holds its synthesis and layout
[vars]
tree = "build/r4p0/tree"
g    = "build/r4p0/tree/build"

# The kit's own cell Liberty, revision 0.1.4, which the flow, the views
# and the own checks read. Its input pins carry capacitance ranges, whose
# upper ends load late paths. Without these entries sign-off reads the flow
# platform's copy of revision 0.1.3, which has none.
cells = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$cells/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$cells/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$cells/sg13g2_stdcell_fast_1p32V_m40C.lib"

[files]
synth = "$g/dpt_lane/synth.v"
def   = "$g/dpt_lane/final.def"
gds   = "$g/dpt_lane/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["$tree/constraints/dpt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$tree/constraints/dpt_lane.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# One set for all four placements, derived for the grade in the lane budget
# document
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

# ---------------------------------------------------------------- goals
# Every ramp sample, edge lags included, in the edges run, as in release 1.1
[[goal]]
figure = "bench_ramp_error_samples"
max    = 0.35

[[goal]]
figure = "bench_ramp_strain_deviation"
max    = 150
