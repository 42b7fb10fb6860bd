# ==========================================================================
# setup.tcl  Lane settings shared by every stage
# ==========================================================================

set design    dpt_lane
set build_dir build/dpt_lane
set sdc       constraints/dpt_lane.func.sdc
set netlist   [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$build_dir/synth.v"}]

set extra_lefs {}
set extra_libs {}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Flops stay sg13g2_sdfrbp_1 and clock gates sg13g2_slgcp_1 through repair
set dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
              sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# 2877 sites by 229 rows, about 1381 x 866 um of core. Two macros side by
# side set the width, with no channel between them, and release 4.0's lane
# places about 320,700 um2 of cells, which fills 54% of this core less the
# four macros.
set site          CoreSite
set core_sites    2877
set core_rows     229
set core_margin_x 4.80
set core_margin_y 3.78

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# In order of their lags: upper-left, upper-right, lower-right, lower-left,
# following the U of the add-compare-select cells along the band
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_slots  {{west north R0} {east north R0} {east south MX} {west south MX}}
set macro_halo   10.0
# A gap between the macros of a row narrower than this gets no rows, since
# cells there crowd its mouth
set macro_channel 170.0

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# West edge within the band, from the top: input stream and configuration,
# clock, reset and test, then the track stream
set pin_layer Metal3
set pin_pitch 3.36
set pin_order {}
foreach name {in_valid in_ready in_first} { lappend pin_order $name }
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend pin_order "in_pre\[$bit\]" }
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend pin_order "in_post\[$bit\]" }
for {set bit 7} {$bit >= 0} {incr bit -1}  { lappend pin_order "cfg_penalty\[$bit\]" }
for {set bit 3} {$bit >= 0} {incr bit -1}  { lappend pin_order "cfg_cost_shift\[$bit\]" }
foreach name {rst_n clk scan_en scan_mode} { lappend pin_order $name }
for {set bit 0} {$bit < 8} {incr bit} { lappend pin_order "scan_in\[$bit\]" "scan_out\[$bit\]" }
foreach name {trk_ready trk_valid} { lappend pin_order $name }
for {set bit 3} {$bit >= 0} {incr bit -1} { lappend pin_order "trk_lag\[$bit\]" }
foreach bus {trk_cost_prev trk_cost trk_cost_next} {
    for {set bit 5} {$bit >= 0} {incr bit -1} { lappend pin_order "$bus\[$bit\]" }
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_width       0.44
set strap_tm1_width  4.00
set strap_tm1_pitch  50.00
set macro_m5_width   2.20
set macro_m5_pitch   20.16

# --------------------------------------------------------------------------
# Routing and scan
# --------------------------------------------------------------------------

set signal_layers Metal1-Metal5
set scan_chains   8
set scan_length   500
set scan_avoid_last {}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Add-compare-select registers, packed by lag, stay beside the macro that
# stores their lags, so that the cells run as a U along the band. The read
# word registers of each macro join them, since the macro's read binds the
# clock. The lag count comes from the size package.
set lag_depth  60.0
set lag_fields {u_acs.metric u_acs.written_cost u_acs.prep_cost u_backtrack.word}
set package [open rtl/dpt_pkg.sv]
regexp {LAGS\s*=\s*(\d+)} [read $package] -> lags
close $package

set place_density 0.62
set utilization_target    54.0
set utilization_tolerance 6.0
