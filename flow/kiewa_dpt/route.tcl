# ==========================================================================
# route.tcl  Global and detailed routing of the top level
# ==========================================================================

source flow/kiewa_dpt/setup.tcl
set stage_input $build_dir/4_1_cts.odb
source flow/lib/open.tcl
source flow/lib/report.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
routing_adjustments

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Hold is repaired again on global-route parasitics, which the tree stage
# could only estimate, and the design is routed afresh around the new cells.
global_route -congestion_iterations 50
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement

global_route -guide_file $build_dir/5_1_route.guide -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/5_1_global_congestion.rpt
estimate_parasitics -global_routing
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
stage_report 5_1_global
stage_save 5_1_global

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -droute_end_iter $route_iterations -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# Timing reads the extraction back from its SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
read_spef $build_dir/5_2_route.spef
stage_report 5_2_route
stage_save 5_2_route 1
