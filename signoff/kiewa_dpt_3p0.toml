# ==========================================================================
# kiewa_dpt_3p0.toml  Sign-off of the top level, 12-lag derivative
# ==========================================================================

include = "signoff/kiewa_dpt_3p0.limits.toml"
design  = "build/r3p0/design.json"
patience = 4

# The derivative's tree holds release 2.2's sources at 12 lags with its
# own floorplan settings, and its build folder holds its synthesis and
# layout
[vars]
tree = "build/r3p0/tree"
g    = "build/r3p0/tree/build"

[files]
synth = "$g/synth/kiewa_dpt.v"
def   = "$g/kiewa_dpt/final.def"
gds   = "$g/kiewa_dpt/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["$tree/constraints/kiewa_dpt.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$tree/constraints/kiewa_dpt.shift.sdc"]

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
files    = ["$tree/model/dpt_model.sv", "$tree/tb/kiewa_dpt_tb.sv", "$tree/tb/kiewa_dpt_gate_bind.sv"]
plusargs = ["+test=tail", "+test=stalls +seed=1", "+test=stalls +seed=2"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "dpt_lane"
lef    = "$g/dpt_lane/dpt_lane.lef"
gds    = "$g/dpt_lane/final.gds"
lib    = { slow = "$g/dpt_lane/dpt_lane_slow.lib", typical = "$g/dpt_lane/dpt_lane_typ.lib", fast = "$g/dpt_lane/dpt_lane_fast.lib" }
report = "$g/signoff/dpt_lane/report.json"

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
scheme = "synchroniser"
from   = ["u_core_reset.second_stage", "u_ring_reset.second_stage"]
reason = "each domain's synchronized reset, seen by the other through a two-flop synchronizer that holds back its side of both handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.held_data", "u_status_crossing.held_data"]
reason = "held handshake data, loaded by the destination once the synchronized request arrives"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "resets asserted asynchronously and released through a reset synchronizer in each domain"

# ---------------------------------------------------------------- goals
# The clear's latency from the last nibble of the clearing frame to the
# first STATUS read that returns bit 0 as 0, within the bound of 23
# ring-clock plus 23 core-clock periods of the specification (section
# 2.11), 644 ns at 20.0 and 8.00 ns. Each transfer requests its word one
# edge after it takes it, so the bound is two periods of each clock above
# release 2.2's 588 ns.
[[goal]]
figure = "bench_clear_latency_ns"
max    = 644.0

# Every ramp sample, edge lags included, in the edges run, as in release 1.1
[[goal]]
figure = "bench_ramp_error_samples"
max    = 0.35

[[goal]]
figure = "bench_ramp_strain_deviation"
max    = 150
