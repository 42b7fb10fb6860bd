# ==========================================================================
# kiewa_dpt_4p0.toml  Sign-off of the top level, release 4.0
# ==========================================================================

include = "signoff/kiewa_dpt_4p0.limits.toml"
design  = "build/r4p0/design.json"
patience = 4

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

# ---------------------------------------------------------------- structure
# Displacement lies in 0 to 256*(LAGS-1), 3,072 at 13 lags, so its bits
# 15:12 of each lane are 0 whenever out_valid is high, as in release 2.2
# (specification, sections 2.6 and 7.4)
[[allow]]
what   = "constant_output"
names  = ["out_data[12]", "out_data[13]", "out_data[14]", "out_data[15]", "out_data[44]", "out_data[45]", "out_data[46]", "out_data[47]", "out_data[76]", "out_data[77]", "out_data[78]", "out_data[79]", "out_data[108]", "out_data[109]", "out_data[110]", "out_data[111]"]
reason = "displacement bits 15:12 of each lane are always 0 at 13 lags and come from a constant"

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

# ---------------------------------------------------------------- coverage
# The four lanes take every split head together, so a feed's spare never
# takes its configuration from a head that only its own lane has taken
[[coverage.exclude]]
module = "kiewa_dpt"
text   = ["lane_taken[lane] ? {cfg_cost_shift, cfg_penalty}"]
reason = "unreachable: lane_taken is zero in every cycle after the first core reset, proved unbounded by make prove-spare-file-4p0"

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
