# ==========================================================================
# floorplan.tcl  Top outline, lane copies, column, pins and scan flops
# ==========================================================================

source flow/kiewa_dpt/setup.tcl
set stage_input $netlist
source flow/lib/open.tcl
source flow/lib/scan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Rounding is downward, so that no channel grows past its figure
proc snap {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}
proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}
set site_width  0.48
set track_pitch 0.42
set row_height  3.78

set lane_master [$db findMaster $lane_cell]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# Across: edge, lane, side channel, column, side channel, lane, edge
set west_x    [snap $edge_channel $site_width]
set column_x  [snap [expr {$west_x + $lane_width + $side_channel}] $site_width]
set east_x    [snap [expr {$column_x + $column_width + $side_channel}] $site_width]
set east_x2   [expr {$east_x + $lane_width}]
set die_width [expr {$east_x2 + $west_x}]
set column_x2 [expr {$die_width - $column_x}]

# Upright: edge, lane, middle channel, lane, edge
set south_y    [snap $edge_channel $row_height]
set north_y    [snap [expr {$south_y + $lane_height + $middle_channel}] $track_pitch]
set north_y2   [expr {$north_y + $lane_height}]
set die_height [expr {$north_y2 + $south_y}]
set centre_y   [expr {$die_height / 2.0}]

puts [format "floorplan: lane %.2f x %.2f, die %.2f x %.2f, column %.2f to %.2f, channel %.2f" \
    $lane_width $lane_height $die_width $die_height $column_x $column_x2 [expr {$north_y - $south_y - $lane_height}]]

# Rows cover the lanes' outer bounding box. The edge channels hold pins and
# wires only.
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $west_x $south_y [snap_up $east_x2 $site_width] [snap_up $north_y2 $row_height]]
source flow/lib/tracks.tcl

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------

# Every copy turns its pin edge to the column. The four clock pins are
# mirror images about the column centre and the horizontal centre line.
place_macro -macro_name u_lane0 -location [list $west_x $north_y] -orientation MY   -exact
place_macro -macro_name u_lane1 -location [list $east_x $north_y] -orientation R0   -exact
place_macro -macro_name u_lane2 -location [list $west_x $south_y] -orientation R180 -exact
place_macro -macro_name u_lane3 -location [list $east_x $south_y] -orientation MX   -exact

# --------------------------------------------------------------------------
# Reorder memories
# --------------------------------------------------------------------------

# The macro pins lie on its bottom edge. The north copy stays R0 and the
# south copy is mirrored, so that both face the middle of the column.
set sram_master [$db findMaster $sram_cell]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_x      [snap [expr {($column_x + $column_x2 - $sram_width) / 2.0}] $site_width]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set name [$inst getName]
    if {[string match *north* $name]} {
        set y [snap [expr {$north_y2 - $sram_height}] $track_pitch]
        place_macro -macro_name $name -location [list $sram_x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $sram_x $south_y] -orientation MX -exact
    }
}

# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# Rows that cross the middle channels keep only their part in the column,
# without the side channels. Rails and their via stacks would otherwise
# block Metal2 to Metal5 along the channels and where the buses turn into
# the column.
set channel_bottom [expr {round(($south_y + $lane_height) * $dbu)}]
set channel_top    [expr {round($north_y * $dbu)}]
set keep_left      [expr {round($column_x * $dbu)}]
set keep_right     [expr {round($column_x2 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $channel_bottom || [$box yMin] >= $channel_top} continue
    if {[$box xMin] >= $keep_left && [$box xMax] <= $keep_right} continue
    set site   [$row getSite]
    set step   [$row getSpacing]
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($keep_right - $keep_left) / $step}]
    odb::dbRow_create $block $name $site $keep_left $y $orient HORIZONTAL $sites $step
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Lays the named ports along one edge, centred on position. Successive pins
# take the layers in turn at one track position, and step by pitch once
# every layer holds one.
proc place_pin_row {names edge position layers pitch} {
    global die_width die_height
    set layer_count [llength $layers]
    set slots [expr {([llength $names] + $layer_count - 1) / $layer_count}]
    set track [expr {$edge in {west east} ? 0.42 : 0.48}]
    set start [expr {round(($position - ($slots - 1) * $pitch / 2.0) / $track) * $track}]
    set index 0
    foreach name $names {
        set offset [expr {$start + ($index / $layer_count) * $pitch}]
        set layer  [lindex $layers [expr {$index % $layer_count}]]
        switch $edge {
            west  { set location [list 0 $offset] }
            east  { set location [list $die_width $offset] }
            south { set location [list $offset 0] }
            north { set location [list $offset $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name first last} {
    set step [expr {$first <= $last ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Streams enter the middle channels at the die edges, on every Metal3 and
# Metal5 track of a 28 um span. The north lanes' bits lie to the north.
set rf_pins  [concat [bus rf_data 127 64] rf_valid rf_first rf_ready [bus rf_data 63 0]]
set out_pins [concat [bus out_data 127 64] out_valid out_first out_ready [bus out_data 63 0]]
place_pin_row $rf_pins  west $centre_y {Metal3 Metal5} $track_pitch
place_pin_row $out_pins east $centre_y {Metal3 Metal5} $track_pitch

# Core clock and reset on the south edge at its west end, so that the
# clock trunk runs along the south edge channel and stays out of the
# middle channels
place_pin_row {clk rst_n} south [expr {$west_x / 2.0}] {Metal2} 1.92

# Ring pins on the north edge, in the gap west of the north memory
set west_gap [expr {($column_x - $side_channel + $sram_x) / 2.0}]
set east_gap [expr {$die_width - $west_gap}]
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 0 3] \
                      ring_out_valid [bus ring_out_data 0 3]]
place_pin_row $ring_pins north $west_gap {Metal2 Metal4} 0.96

# Scan pins on the south edge, beside the south memory on the side of the
# lanes that they serve. The top's own chains are shared between the gaps.
proc scan_pairs {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}
set west_scan [concat scan_en scan_mode [scan_pairs 0 7] [scan_pairs 16 23] [scan_pairs 32 35]]
set east_scan [concat [scan_pairs 8 15] [scan_pairs 24 31] [scan_pairs 36 39]]
place_pin_row $west_scan south $west_gap {Metal2 Metal4} 0.96
place_pin_row $east_scan south $east_gap {Metal2 Metal4} 0.96

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

# Swapped before the power grid exists, to which new instances would not be
# joined
scan_swap sg13g2_dfrbp_1 sg13g2_sdfrbp_1 scan_en

write_db $build_dir/2_1_floorplan.odb
