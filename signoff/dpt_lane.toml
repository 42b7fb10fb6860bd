# ==========================================================================
# dpt_lane.toml  Sign-off configuration of the hardened lane
# ==========================================================================

include = "signoff/dpt_lane.limits.toml"
design  = "designs/dpt_lane.json"
patience = 3

[files]
synth = "build/dpt_lane/synth.v"
def   = "build/dpt_lane/final.def"
gds   = "build/dpt_lane/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/dpt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpt_lane.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
