# ==========================================================================
# open.tcl  Kit views, design and constraints for one stage
# ==========================================================================

# A stage starts from the netlist (stage_input ends in .v) or from the
# database that the stage before it saved. The technology and cell LEF are
# the platform's, which sign-off reads too. The kit's own technology LEF
# names its Metal5 to TopMetal1 via rule differently, and a DEF written with
# it can't be read against the platform's.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# --------------------------------------------------------------------------
# Physical views and design
# --------------------------------------------------------------------------

if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
    foreach lef $extra_lefs { read_lef $lef }
}

# --------------------------------------------------------------------------
# Slow corner
# --------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
foreach lib $extra_libs { read_liberty $lib }

if {[file extension $stage_input] ne ".odb"} {
    read_verilog $stage_input
    link_design $design
}

# --------------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------------

read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
