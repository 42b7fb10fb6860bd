# ==========================================================================
# fit_eco.tcl  Edge-fit logic ECO on the routed lane
# ==========================================================================

source flow/dpt_lane/setup.tcl
source flow/lib/eco.tcl
source flow/lib/patch.tcl
source $::env(ECO_HOOKS)
set started [clock seconds]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The frozen release stays where its own flow wrote it
set frozen_dir $build_dir
set build_dir  $::env(ECO_BUILD_DIR)
file mkdir $build_dir/reports

read_db $frozen_dir/final.odb

# --------------------------------------------------------------------------
# Modes and corners
# --------------------------------------------------------------------------

set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }

set ::clock_tree_built 1
set_mode func
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift constraints/dpt_lane.shift.sdc
set_mode shift
set_propagated_clock [all_clocks]

define_scene func_slow  -mode func  -liberty $slow_libs
define_scene func_fast  -mode func  -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
set scene_names {func_slow func_fast shift_slow shift_fast}

source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_margin 0.05
set hold_margin  0.05

# --------------------------------------------------------------------------
# Frozen timing
# --------------------------------------------------------------------------

eco_read_parasitics $frozen_dir/final.spef $build_dir/eco
set before [eco_timing_figures]
set route_before [eco_route_figures before]

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

source $::env(ECO_PATCH)
set snapshot [eco_snapshot]
remove_fillers
global_route -start_incremental

set left    [patch_apply]
set removed [patch_sweep $left]
patch_place $patch_added
puts "patch: [llength $patch_added] cells added, [llength $removed] removed"

# New nets carry no parasitics until they are routed, so repair here sees
# their pin loads only, and the routed round below decides. Frozen cells
# keep their size.
set frozen [patch_freeze $snapshot]
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
patch_thaw $frozen

set locked [eco_lock $snapshot]
detailed_placement
eco_unlock $locked
check_placement -verbose

# --------------------------------------------------------------------------
# Reroute
# --------------------------------------------------------------------------

set touched [eco_touched_nets $snapshot]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "patch: [llength $touched] nets rerouted"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/reports/5_4_fit_eco_drc.rpt -verbose 1

# --------------------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/patched.spef
eco_read_parasitics $build_dir/patched.spef $build_dir/eco
set patched [eco_timing_figures]

# A second round repairs what the routed parasitics show
if {[eco_needs_repair $patched $hold_margin]} {
    set round [eco_snapshot]
    remove_fillers
    global_route -start_incremental
    set frozen [patch_freeze $snapshot]
    repair_design -case_ports
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    patch_thaw $frozen
    set locked [eco_lock $round]
    detailed_placement
    eco_unlock $locked
    set again [eco_touched_nets $round]
    foreach net $again {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "patch: [llength $again] nets rerouted in the repair round"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build_dir/reports/5_4_fit_eco_drc.rpt -verbose 1
    set touched [lsort -unique [concat $touched $again]]
}

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

set route_after [eco_route_figures after]
if {![eco_route_clean $route_after]} {
    error "patch: the patched database is not clean: $route_after"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
eco_read_parasitics $build_dir/final.spef $build_dir/eco
set after [eco_timing_figures]

set outcome "patched, [llength $patch_added] cells added, [llength $removed] removed, [llength $touched] nets rerouted"
if {[eco_needs_repair $after]} {
    append outcome ", still failing timing or limits"
}
eco_report $before $after $route_before $route_after [expr {[clock seconds] - $started}] $outcome
file rename -force $build_dir/reports/5_3_eco.rpt $build_dir/reports/5_4_fit_eco.rpt

set stream [open $build_dir/reports/removed_cells.txt w]
puts $stream [join [lsort $removed] \n]
close $stream
