# ==========================================================================
# fit_eco.tcl  Edge-fit logic ECO on the routed top level
# ==========================================================================

# The lane views come from the lane's own ECO, through LANE_LEF and LANE_LIB
source flow/kiewa_dpt/setup.tcl
set frozen_dir $build_dir
set build_dir  $::env(ECO_BUILD_DIR)
file mkdir $build_dir/reports
set stage_input $frozen_dir/final.odb
source flow/lib/eco.tcl
source flow/lib/patch.tcl
source $::env(ECO_HOOKS)
set started [clock seconds]
source flow/lib/open.tcl
source flow/kiewa_dpt/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
routing_adjustments

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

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
repair_design
lane_output_budgets on
repair_timing -setup -setup_margin $setup_margin
lane_output_budgets off
repair_timing -hold -hold_margin $hold_margin
patch_thaw $frozen

# The lane abstract carries no antenna areas, so every new gate that a lane
# drives gets a diode beside it, as the route stage gives the others.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_index 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_cell} continue
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || $inst eq $lane || [dict exists [lindex $snapshot 0] [$inst getName]]} continue
            while {[$block findInst fit_eco_diode_$diode_index] ne "NULL"} { incr diode_index }
            set diode [odb::dbInst_create $block $diode_master fit_eco_diode_$diode_index]
            [$diode findITerm A] connect $net
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            puts "patch: diode fit_eco_diode_$diode_index on [$net getName]"
        }
    }
}
global_connect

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
detailed_route -output_drc $build_dir/reports/5_4_fit_eco_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -droute_end_iter $route_iterations -verbose 1

# --------------------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/patched.spef
eco_read_parasitics $build_dir/patched.spef $build_dir/eco
set patched [eco_timing_figures]

# A second round repairs what the routed parasitics show
if {[eco_needs_repair $patched $hold_margin]} {
    set round [eco_snapshot]
    remove_fillers
    global_route -start_incremental
    set frozen [patch_freeze $snapshot]
    repair_design
    lane_output_budgets on
    repair_timing -setup -setup_margin $setup_margin
    lane_output_budgets off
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
    detailed_route -output_drc $build_dir/reports/5_4_fit_eco_drc.rpt \
        -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -droute_end_iter $route_iterations -verbose 1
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
