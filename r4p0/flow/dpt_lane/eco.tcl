# ==========================================================================
# eco.tcl  Lane timing repair and reroute on the routed database
# ==========================================================================

source flow/dpt_lane/setup.tcl
source flow/lib/eco.tcl
source $::env(ECO_HOOKS)
set started [clock seconds]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $build_dir/5_2_route.odb

# --------------------------------------------------------------------------
# Modes and corners
# --------------------------------------------------------------------------

set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }

# Port budgets count from the mean clock arrival of the built tree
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
# Routed timing
# --------------------------------------------------------------------------

set extraction_lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
set route_nominal [eco_signoff_parasitics $build_dir/5_2_route.def $extraction_lefs $build_dir/eco]
set before [eco_timing_figures]
set route_before [eco_route_figures before]
# A hold slack under the margin is repaired as well, because the
# fast-corner figures of this extraction and of sign-off's differ by a few
# picoseconds.
set repair_needed [eco_needs_repair $before $hold_margin]

# --------------------------------------------------------------------------
# Nothing to repair
# --------------------------------------------------------------------------

if {!$repair_needed} {
    puts "eco: nothing to repair, the routed database is left as it is"
    if {![eco_route_clean $route_before]} {
        eco_report $before $before $route_before $route_before [expr {[clock seconds] - $started}] \
            "nothing changed, stopped on a routed database that is not clean"
        error "eco: the routed database is not clean: $route_before"
    }

    # The copies take the present time, so that make finds them newer than
    # the stage's stamp.
    foreach kind {odb def v spef} {
        file copy -force $build_dir/5_2_route.$kind $build_dir/final.$kind
        file mtime $build_dir/final.$kind [clock seconds]
    }
    file copy -force $route_nominal $build_dir/final.spef
    file mtime $build_dir/final.spef [clock seconds]
    eco_report $before $before $route_before $route_before [expr {[clock seconds] - $started}] \
        "nothing changed, the final views are copies of 5_2_route"
    exit 0
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

set snapshot [eco_snapshot]
remove_fillers
global_route -start_incremental

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells only
set locked [eco_lock $snapshot]
detailed_placement
eco_unlock $locked
check_placement -verbose

# --------------------------------------------------------------------------
# Reroute
# --------------------------------------------------------------------------

# Wires of the touched nets are taken out whole, since the router would
# otherwise keep stubs that end on the old pin shapes.
set touched [eco_touched_nets $snapshot]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $touched] nets rerouted"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose

# The router cures antennas on the nets that it routes, and the check below
# stops the stage on any that remain.
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

set route_after [eco_route_figures after]
if {![eco_route_clean $route_after]} {
    error "eco: the repaired database is not clean: $route_after"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

set nominal [eco_signoff_parasitics $build_dir/final.def $extraction_lefs $build_dir/eco]
file copy -force $nominal $build_dir/final.spef
set after [eco_timing_figures]
set outcome "repaired, [llength $touched] nets rerouted"
if {[eco_needs_repair $after]} {
    append outcome ", still failing timing or limits"
}
eco_report $before $after $route_before $route_after [expr {[clock seconds] - $started}] $outcome
