# ==========================================================================
# route.tcl  Lane diodes, routing, fill and routed views of the top
# ==========================================================================

source flow/kiewa_dpt/setup.tcl
set stage_input $build_dir/4_1_cts.odb
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/kiewa_dpt/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
routing_adjustments

set db    [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# --------------------------------------------------------------------------
# Lane diodes
# --------------------------------------------------------------------------

# The lane abstract does not tell how much gate and diffusion its own wires
# add behind a pin, so a wire across the lane edge can break the antenna
# rule in the merged layout while the check on the abstract passes. Every
# lane input gets a diode in the column beside its pin, and every top gate
# that a lane output drives gets one beside the gate.
set diode_master [$db findMaster $antenna_cell]
set diode_count 0
proc add_diode {name net x y} {
    global block diode_master units diode_count
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $diode setPlacementStatus PLACED
    incr diode_count
}

foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_cell} continue
    set lane_name [$lane getName]
    set lane_box  [$lane getBBox]
    set toward [expr {[$lane getOrient] in {MY R180} ? 1 : -1}]
    set edge_x [expr {($toward > 0 ? [$lane_box xMax] : [$lane_box xMin]) / $units + $toward * $row_halo}]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set pin_name [regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode ${lane_name}_diode_$pin_name $net $edge_x [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            continue
        }
        set index 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $lane} continue
            lassign [[$load getInst] getLocation] x y
            add_diode ${lane_name}_diode_${pin_name}_$index $net [expr {$x / $units}] [expr {$y / $units}]
            incr index
        }
    }
}
puts "route: $diode_count diodes at the lane pins and the gates that the lanes drive"
global_connect
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Global route and repair
# --------------------------------------------------------------------------

global_route -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/5_1_global_congestion.rpt
estimate_parasitics -global_routing
scene_slacks groute

# Hold is repaired again on global-route parasitics, which the tree stage
# could only estimate, and the changed nets are routed again.
global_route -start_incremental
repair_design
lane_output_budgets on
repair_timing -setup -setup_margin $setup_margin
lane_output_budgets off
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

repair_antennas $antenna_cell -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
scene_slacks repaired
stage_report 5_1_global
stage_save 5_1_global

# --------------------------------------------------------------------------
# Fill and detailed route
# --------------------------------------------------------------------------

# Fill goes in ahead of the router, which then routes around it
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build_dir/reports/5_2_antenna.rpt

# --------------------------------------------------------------------------
# Routed views
# --------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
write_verilog $build_dir/5_2_route.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
read_spef $build_dir/5_2_route.spef
scene_slacks routed
stage_report 5_2_route
with_output_to_variable latency { report_clock_latency -include_internal_latency -scenes func_slow }
with_output_to_variable skew { report_clock_skew -include_internal_latency -scenes func_slow }
set stream [open $build_dir/reports/5_2_route_clock.rpt w]
puts $stream $latency
puts $stream $skew
close $stream
