# ==========================================================================
# place.tcl  Column placement, scan stitching and channel congestion
# ==========================================================================

source flow/kiewa_dpt/setup.tcl
set stage_input $build_dir/2_2_pdn.odb
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/region.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The placer reads the same adjustments as the router
routing_adjustments

# --------------------------------------------------------------------------
# Ring node
# --------------------------------------------------------------------------

# The ring node is kept in a strip across the column just under the north
# memory, the nearest rows to its pins on the north edge.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell && [string match *north* [$inst getName]]} {
        set memory_bottom [expr {[[$inst getBBox] yMin] / $units}]
    }
}
lassign [dict get [die_regions] column] column_west - column_east -
set ring_top [expr {$memory_bottom - $row_halo}]
set ring_box [list $column_west [expr {$ring_top - $ring_depth}] $column_east $ring_top]
set ring_cells [lmap inst [$block getInsts] {
    if {[string match u_ring_node.* [$inst getName]]} { set inst } else continue
}]
region_keep ring_node $ring_box $ring_cells

# --------------------------------------------------------------------------
# Lane port banks
# --------------------------------------------------------------------------

# The feed and intake cells of lane k (g_lane[k].*) are kept in a box of
# the column rows beside u_lane<k>'s pins, spanning the pins and deep enough
# for the bank at bank_fill. The box starts at the lane edge, so that the
# side channel rows hold the first registers.
foreach lane_inst [$block getInsts] {
    if {[[$lane_inst getMaster] getName] ne $lane_cell} continue
    set lane_name [$lane_inst getName]
    set index [string range $lane_name end end]
    set pin_low  1e9
    set pin_high -1e9
    foreach iterm [$lane_inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set pin_low  [expr {min($pin_low, [$box yMin] / $units)}]
        set pin_high [expr {max($pin_high, [$box yMax] / $units)}]
    }

    # The database keeps the brackets of these names escaped
    set prefix "g_lane\\\[$index\\\]."
    set bank_cells {}
    set bank_area 0.0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        lappend bank_cells $inst
        set master [$inst getMaster]
        set bank_area [expr {$bank_area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }

    # The north lanes' pin bands reach the ring node's strip under the north
    # memory, and two regions must not share rows, so a bank stops below it
    set bottom [expr {$pin_low - $bank_margin}]
    set top    [expr {min($pin_high + $bank_margin, [lindex $ring_box 1])}]
    set depth  [expr {$bank_area / $bank_fill / ($top - $bottom)}]
    set lane_box [$lane_inst getBBox]
    if {[$lane_inst getOrient] in {MY R180}} {
        set west [expr {[$lane_box xMax] / $units + $row_halo}]
        set east [expr {$west + $depth}]
    } else {
        set east [expr {[$lane_box xMin] / $units - $row_halo}]
        set west [expr {$east - $depth}]
    }
    region_keep bank_$index [list $west $bottom $east $top] $bank_cells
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
global_placement -density $place_density -pad_left 1 -pad_right 1
stage_save 3_1_global

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Ring-domain flops take their clock from the clock mux and form chains of
# their own
set core_flops {}
set ring_flops {}
foreach inst [scan_flops sg13g2_sdfrbp_1] {
    set driver [scan_driver [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match *u_ring_clock* [[$driver getInst] getName]]} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}

proc scan_ports {chains} {
    set inputs  [lmap chain $chains { string cat "scan_in\[$chain\]" }]
    set outputs [lmap chain $chains { string cat "scan_out\[$chain\]" }]
    list $inputs $outputs
}

# The core domain holds more flops than its chains take at the limit. The
# northernmost core flops that do not fit follow the ring flops on the ring
# chain, so that the chain crosses once between the domains, near the ring
# node. The chain ends on a core flop, because its scan output is timed on
# the core clock.
set chain_count  [expr {[llength $scan_core_chains] + [llength $scan_ring_chains]}]
set flop_count   [expr {[llength $core_flops] + [llength $ring_flops]}]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
set spill_count  [expr {max(0, [llength $core_flops] - [llength $scan_core_chains] * $chain_length)}]
set by_height [lsort -integer -decreasing -index 1 \
    [lmap inst $core_flops { list $inst [lindex [scan_center $inst] 1] }]]
set spill_flops [lmap point [lrange $by_height 0 [expr {$spill_count - 1}]] { lindex $point 0 }]
set core_flops  [lmap point [lrange $by_height $spill_count end] { lindex $point 0 }]

# The ring chain starts on the core flop nearest its scan input, because
# the input is timed on the core clock. A ring flop there would be bounded
# by the crossing's one core period from the input's clock reference.
set ring_input [lindex [lindex [scan_ports $scan_ring_chains] 0] 0]
set input_box  [[lindex [[$block findBTerm $ring_input] getBPins] 0] getBBox]
set input_x    [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
set input_y    [expr {([$input_box yMin] + [$input_box yMax]) / 2}]
set by_distance [lsort -integer -index 1 [lmap inst $core_flops {
    lassign [scan_center $inst] x y
    list $inst [expr {abs($x - $input_x) + abs($y - $input_y)}]
}]]
set head_flop  [lindex $by_distance 0 0]
set core_flops [lsearch -all -inline -not -exact $core_flops $head_flop]

lassign [scan_ports $scan_core_chains] inputs outputs
scan_stitch $core_flops $inputs $outputs $scan_length $scan_avoid_last
lassign [scan_ports $scan_ring_chains] inputs outputs
scan_stitch $ring_flops $inputs $outputs [expr {$scan_length - $spill_count}] $scan_avoid_last

# Splice the spilled core flops between the last ring flop and the buffer
# that drives the chain's scan output, with no synchronizer's first stage
# at the end
if {$spill_count > 0} {
    set spill_order [scan_order $spill_flops]
    for {set index [expr {[llength $spill_order] - 1}]} {$index > 0} {incr index -1} {
        set name [[lindex $spill_order $index] getName]
        if {![llength [lmap pattern $scan_avoid_last { if {[string match $pattern $name]} { set pattern } else continue }]]} break
    }
    set spill_order [concat [lreplace $spill_order $index $index] [list [lindex $spill_order $index]]]
    set output_buffer [[scan_driver [scan_port_net [lindex $outputs 0]]] getInst]
    set buffer_input  [$output_buffer findITerm A]
    set previous [$buffer_input getNet]
    $buffer_input disconnect
    foreach inst $spill_order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $previous
        set previous [scan_pin_net $inst Q]
    }
    $buffer_input connect $previous
}
set input_net [scan_port_net $ring_input]
set first_data [lmap iterm [$input_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set iterm } else continue
}]
if {[llength $first_data] != 1} { error "scan: $ring_input reaches [llength $first_data] scan data pins" }
set first_data [lindex $first_data 0]
$first_data disconnect
$first_data connect [scan_pin_net $head_flop Q]
set head_data [$head_flop findITerm SCD]
if {[$head_data getNet] ne "NULL"} { $head_data disconnect }
$head_data connect $input_net
puts "scan: [$head_flop getName] heads [lindex $inputs 0], then [llength $ring_flops] ring flops and $spill_count core flops"
global_connect
stage_save 3_2_stitch

# --------------------------------------------------------------------------
# Timing-driven placement and repair
# --------------------------------------------------------------------------

# Every port meets a buffer before any logic or register
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# A lane's scan outputs cross up to 1.5 mm of column to the south edge, and
# in functional mode they are timed to the port budget. Each gets a strong
# buffer at the lane pin, so that the lane drives one short input and the
# column wire has a driver sized for it. Repair does not count these paths
# against the port budget and would shrink the buffers, so they are held.
set scan_repeaters {}
foreach pin [get_pins u_lane*/scan_out*] {
    lassign [split [get_full_name $pin] /] lane_name pin_name
    set lane_pin [[$block findInst $lane_name] findITerm $pin_name]
    lassign [$lane_pin getAvgXY] found x y
    if {!$found} { error "place: [get_full_name $pin] has no shape" }
    set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] \
        -buffer_name scan_repeater]
    set repeater [$block findInst [get_full_name $repeater]]
    $repeater setDoNotTouch 1
    lappend scan_repeaters [list $repeater $x $y]
}

global_placement -timing_driven -routability_driven -incremental \
    -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
source flow/lib/ties.tcl
ties_share $sram_cell

# Scan repeaters back beside their lane pins
foreach item $scan_repeaters {
    lassign $item repeater x y
    $repeater setLocation $x $y
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 3_3_place
stage_save 3_3_place 1

# --------------------------------------------------------------------------
# Routability
# --------------------------------------------------------------------------

set congestion_file $build_dir/reports/3_3_place_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $congestion_file

# Congested gcells by region. The router writes no file when nothing is
# congested.
set regions [die_regions]
set counts [dict create west_channel 0 east_channel 0 elsewhere 0]
if {[file exists $congestion_file]} {
    set stream [open $congestion_file]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {($y1 + $y2) / 2.0}]
        set where elsewhere
        foreach name {west_channel east_channel} {
            lassign [dict get $regions $name] left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} { set where $name }
        }
        dict incr counts $where
    }
    close $stream
}
puts "place: congested gcells [dict get $counts west_channel] in the west channel,\
    [dict get $counts east_channel] in the east channel, [dict get $counts elsewhere] elsewhere"
