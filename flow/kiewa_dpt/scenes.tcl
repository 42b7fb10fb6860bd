# ==========================================================================
# scenes.tcl  Functional and shift modes at slow and fast
# ==========================================================================

# Sourced after open.tcl once the clock tree exists. Repair then sees hold
# in both modes at both corners, so that shift paths into the ring domain,
# which functional mode leaves untimed, get their own hold cells.
set shift_sdc  constraints/kiewa_dpt.shift.sdc
set lane_fast  [file join [file dirname $lane_lib] dpt_lane_fast.lib]
set slow_libs  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
lappend slow_libs {*}$extra_libs
if {[llength $extra_libs] && [file exists $lane_fast]} { lappend fast_libs $lane_fast }
foreach lib $fast_libs { read_liberty $lib }

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

set ::clock_tree_built 1
set_mode func
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $shift_sdc
set_mode shift
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Scenes
# --------------------------------------------------------------------------

define_scene func_slow  -mode func  -liberty $slow_libs
define_scene func_fast  -mode func  -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
source flow/kiewa_dpt/budgets.tcl
set scene_names {func_slow func_fast shift_slow shift_fast}

proc scene_slacks {label} {
    foreach scene $::scene_names {
        puts [format "%s: %-10s setup %7.3f  hold %7.3f" $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
}
