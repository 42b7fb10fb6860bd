# ==========================================================================
# synth.tcl  gatesyn synthesis of the lane and the top level
# ==========================================================================

# Arguments: top module, netlist, stages folder, SDC, RTL files. Black
# boxes and their Liberty views come from SYNTH_BLACKBOX and
# SYNTH_EXTRA_LIBS.
lassign $argv top netlist stages sdc
set sources [lrange $argv 4 end]

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set boxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set extra [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]

set_thread_count 4

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Slow corner only. The cell library goes first because it sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
foreach lib $extra { read_liberty $lib }
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Flops map to sg13g2_dfrbp_1 alone, which the layout swaps one for one to
# sg13g2_sdfrbp_1. Delay cells are left to hold repair.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_sighold
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_antennanp
              sg13g2_fill_* sg13g2_decap_*}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Registers keep their names and polarity from the RTL, so that the
# netlist can be proved register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $boxes { read_rtl -blackbox $box }
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

synthesize -stages $stages

report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5

write_netlist $netlist
