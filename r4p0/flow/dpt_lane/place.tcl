# ==========================================================================
# place.tcl  Lane global placement, scan stitching, detailed placement
# ==========================================================================

source flow/dpt_lane/setup.tcl
set stage_input $build_dir/2_2_pdn.odb
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/region.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Lag groups
# --------------------------------------------------------------------------

# Each field holds lags * width bits. Lags 4m to 4m+3 go beside macro m.
set macros [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $macro_master"] { get_full_name $cell }]]
set macros [lmap name $macros { $block findInst $name }]
set band_y0 0.0
set band_y1 1e9
foreach macro $macros {
    set box [$macro getBBox]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    if {[$macro getOrient] eq "MX"} {
        set band_y0 [expr {max($band_y0, [$box yMax] / $units + $macro_halo)}]
    } else {
        set band_y1 [expr {min($band_y1, [$box yMin] / $units - $macro_halo)}]
    }
}
set groups [lrepeat [llength $macros] {}]
foreach field $lag_fields {
    set prefix "$field\\\["
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $prefix $name] == 0 && [scan [string range $name [string length $prefix] end] %d bit] == 1} {
            lappend found [list $inst $bit]
        }
    }
    if {![llength $found]} { error "place: no registers of $field" }
    set width [expr {([tcl::mathfunc::max {*}[lmap item $found { lindex $item 1 }]] + 1) / $lags}]
    foreach item $found {
        lassign $item inst bit
        set group [expr {$bit / $width / 4}]
        lset groups $group [concat [lindex $groups $group] [list $inst]]
    }
}
set index 0
foreach macro $macros insts $groups {
    region_keep lag_group_$index [region_beside $macro [list $band_y0 $band_y1] $lag_depth] $insts
    incr index
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Clusters of spare gates, a scan flop and ties, fixed before any cell is
# placed, 1.6% of the synthesized cell area (about 1.4% once the tree and
# repair have added theirs)
source flow/lib/spares.tcl
spares_place 0.016

# --------------------------------------------------------------------------
# First global placement
# --------------------------------------------------------------------------

# Wire length alone, so that the netlist stays as synthesis wrote it until
# the chains are stitched
global_placement -density $place_density
stage_save 3_1_global

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_inputs  "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
scan_stitch [scan_flops sg13g2_sdfrbp_1] $scan_inputs $scan_outputs $scan_length $scan_avoid_last
global_connect
stage_save 3_2_stitch

# --------------------------------------------------------------------------
# Timing-driven placement and repair
# --------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $place_density

# The scan enable is held by case analysis in functional mode, and would
# keep every flop as a load without -case_ports.
estimate_parasitics -placement
repair_design -case_ports
source flow/lib/ties.tcl
ties_share $macro_master
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report 3_3_place

# Read and write paths of the macros
set macro_cells [get_cells -hierarchical -filter "ref_name == $macro_master"]
with_output_to_variable macro_paths {
    report_checks -path_delay max -from $macro_cells -format end -group_path_count 4
    report_checks -path_delay max -to $macro_cells -format end -group_path_count 4
    report_checks -path_delay max -from $macro_cells -digits 3
}
set channel [open $build_dir/reports/3_3_place_macros.rpt w]
puts $channel $macro_paths
close $channel
stage_save 3_3_place 1
write_verilog $build_dir/3_3_place.v
