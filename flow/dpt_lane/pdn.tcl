# ==========================================================================
# pdn.tcl  Lane power grid on Metal5 and TopMetal1
# ==========================================================================

source flow/dpt_lane/setup.tcl
set stage_input $build_dir/2_1_floorplan.odb
source flow/lib/open.tcl

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The rails join the upright TopMetal1 straps, which also carry the lane's
# supply pins, through stacked vias. Metal5 runs horizontally like the rails,
# and a Metal5 strap over the band would stop the stacks of the other net's
# rails beneath it, so Metal5 carries supply over the macros alone.
define_pdn_grid -name core -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------

# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, and no
# core strap crosses them. Closer Metal5 straps over each macro join those
# pins to the TopMetal1 straps.
define_pdn_grid -name macro -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/2_2_pdn.odb
