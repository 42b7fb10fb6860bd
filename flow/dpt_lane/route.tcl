# ==========================================================================
# route.tcl  Lane routing, antenna repair, fill and routed views
# ==========================================================================

source flow/dpt_lane/setup.tcl
set stage_input $build_dir/4_1_cts.odb
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
set_routing_layers -signal $signal_layers

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# Its setup is met in shift mode, where the enable has 24 ns, so repair
# leaves its functional setup alone.
set_false_path -setup -from [get_ports scan_en]

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

set diode_cell   sg13g2_antennanp
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_margin 0.10
set hold_margin  0.10

# --------------------------------------------------------------------------
# Port diodes
# --------------------------------------------------------------------------

# The lane's abstract carries no antenna areas, so the top cannot see how
# much gate its wires reach through an input pin. Each input gets a diode
# at the core edge beside its pin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set diode_master [[ord::get_db] findMaster $diode_cell]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name port_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    $diode setLocation [$core xMin] $pin_y
    $diode setPlacementStatus PLACED
}
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The gaps between the macros of each row hold cells whose wires can leave
# only through the gap's mouth on Metal2 and Metal4, so the vertical layers
# keep most of their tracks.
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.0
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report 5_0_groute

# Repair on global routes
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Antennas on global routes
repair_antennas $diode_cell -ratio_margin 10
check_placement -verbose

estimate_parasitics -global_routing
stage_report 5_1_groute
stage_save 5_1_groute

# --------------------------------------------------------------------------
# Fill and detailed route
# --------------------------------------------------------------------------

# Fill cells alone, because the decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/5_2_antenna.rpt

# --------------------------------------------------------------------------
# Routed views
# --------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
write_verilog $build_dir/5_2_route.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
stage_report 5_2_route
clock_report $build_dir/reports/5_2_route_clock.rpt $macro_master u_backtrack.word

# Read paths from each macro's clock pin to its capture registers
set macro_cells [get_cells -hierarchical -filter "ref_name == $macro_master"]
with_output_to_variable read_paths {
    report_checks -path_delay max -corner slow -from $macro_cells -to [get_cells u_backtrack.word*] \
        -group_path_count 4 -endpoint_path_count 1 -format full_clock_expanded -digits 3
}
set stream [open $build_dir/reports/5_2_route_macros.rpt w]
puts $stream $read_paths
close $stream
