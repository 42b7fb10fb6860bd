# ==========================================================================
# kiewa_dpt.toml  Sign-off configuration of the top level
# ==========================================================================

include = "signoff/kiewa_dpt.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/kiewa_dpt.v"
def   = "build/kiewa_dpt/final.def"
gds   = "build/kiewa_dpt/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kiewa_dpt.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kiewa_dpt.shift.sdc"]

# ---------------------------------------------------------------- clocks
# Generated clocks at the ring clock mux
[[timing.clock]]
name           = "ring_core"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.6, 0.6]

[[timing.clock]]
name           = "ring_shift"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# ---------------------------------------------------------------- bench
# The same testbench with the lane clock gate probes bound. It runs for
# coverage and mutants only, because the main bench must not reach inside.
[[extra_bench]]
top      = "kiewa_dpt_tb"
files    = ["model/dpt_model.sv", "tb/kiewa_dpt_tb.sv", "tb/kiewa_dpt_gate_bind.sv"]
plusargs = ["+test=tail", "+test=stalls +seed=1", "+test=stalls +seed=2"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "dpt_lane"
lef  = "build/dpt_lane/dpt_lane.lef"
gds  = "build/dpt_lane/final.gds"
lib  = { slow = "build/dpt_lane/dpt_lane_slow.lib", typical = "build/dpt_lane/dpt_lane_typ.lib", fast = "build/dpt_lane/dpt_lane_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.request", "u_config_crossing.acknowledge",
          "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "handshake request and acknowledge, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.held_data", "u_status_crossing.held_data"]
reason = "held handshake data, loaded by the destination once the synchronized request arrives"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "resets asserted asynchronously and released through a reset synchronizer in each domain"
