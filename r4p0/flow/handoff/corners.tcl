# ==========================================================================
# corners.tcl  Hand-off corners and their timing views
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Each timing corner takes one RC corner of the extracted parasitics
set corner_cells  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_macros {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner_rc     {slow max typ nom fast min}

# Kit views of one corner, with the lane view at the top. Release 4.0 is
# signed off on the kit's own cell Liberty, whose input pins carry
# capacitance ranges that the flow platform's older copy lacks.
proc corner_libraries {corner level lane_dir} {
    global platform kit corner_cells corner_macros
    set libraries [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $corner_macros $corner].lib]
    if {$level eq "kiewa_dpt"} { lappend libraries $lane_dir/dpt_lane_$corner.lib }
    return $libraries
}
