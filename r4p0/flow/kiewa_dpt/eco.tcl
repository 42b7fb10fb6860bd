# ==========================================================================
# eco.tcl  Top timing repair and reroute on the routed database
# ==========================================================================

source flow/kiewa_dpt/setup.tcl
set stage_input $build_dir/5_2_route.odb
source flow/lib/eco.tcl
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
# Routed timing
# --------------------------------------------------------------------------

set extraction_lefs [concat [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef] $extra_lefs]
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

repair_design
lane_output_budgets on
repair_timing -setup -setup_margin $setup_margin
lane_output_budgets off
repair_timing -hold -hold_margin $hold_margin

# The lane abstract carries no antenna areas. Every lane input keeps a
# diode on its net, and every new gate that a lane drives gets one beside
# it, as the route stage gives the others.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_index 0
proc eco_diode {net x y} {
    global block diode_master diode_index
    while {[$block findInst eco_diode_$diode_index] ne "NULL"} { incr diode_index }
    set diode [odb::dbInst_create $block $diode_master eco_diode_$diode_index]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    puts "eco: diode eco_diode_$diode_index on [$net getName]"
}

foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_cell} continue
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set masters [lmap load [$net getITerms] { [[$load getInst] getMaster] getName }]
            if {$antenna_cell in $masters} continue
            set box [$iterm getBBox]
            eco_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || $inst eq $lane || [dict exists [lindex $snapshot 0] [$inst getName]]} continue
            eco_diode $net {*}[$inst getLocation]
        }
    }
}
global_connect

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
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -droute_end_iter $route_iterations -verbose 1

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
