# ==========================================================================
# cts.tcl  Core clock trunk, lane branches and column tree
# ==========================================================================

source flow/kiewa_dpt/setup.tcl
set stage_input $build_dir/3_3_place.odb
source flow/lib/open.tcl
source flow/lib/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
routing_adjustments

set db    [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# --------------------------------------------------------------------------
# Net helpers
# --------------------------------------------------------------------------

# Inserts a buffer at x y um that takes the given loads off their net and
# drives them from a new net, which it returns. The net is named apart from
# the cell, because netlist readers refuse a net and a cell of one name.
proc clock_buffer {name master net loads x y} {
    global db block units
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set out  [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    set master_width  [[$inst getMaster] getWidth]
    set master_height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x * $units) - $master_width / 2}] [expr {round($y * $units) - $master_height / 2}]
    $inst setPlacementStatus PLACED
    return $out
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_register {inst} {
    [$inst getMaster] isSequential
}

# Registers that a lane output feeds, or that drive a lane input, through
# buffers
proc registers_after {net} {
    set found {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} { lappend found {*}[registers_after $next] }
        }
    }
    return $found
}

proc register_before {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} { return [list $inst] }
        if {[is_buffer $inst]} {
            set previous [[$inst findITerm A] getNet]
            if {$previous ne "NULL"} { return [register_before $previous] }
        }
    }
    return {}
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# From the pin at the southwest corner the trunk runs unbuffered along the
# south edge channel, which has no rows, to the west gap beside the south
# memory. Two buffers then carry it up the gap and across to the root at
# the column centre.
set clock_net [[$block findBTerm clk] getNet]
set die       [$block getDieArea]
set core      [$block getCoreArea]
set centre_x  [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set centre_y  [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]
lassign [dict get [die_regions] column] column_west - - -
set gap_x     [expr {$column_west + $side_channel / 2.0 + $row_halo}]
set entry_y   [expr {[$core yMin] / $units + 10.0}]

set net [clock_buffer clock_trunk_entry $trunk_cell $clock_net [loads_of $clock_net] $gap_x $entry_y]
set net [clock_buffer clock_trunk_gap $trunk_cell $net [loads_of $net] $gap_x [expr {($entry_y + $centre_y) / 2.0}]]
set root_net [clock_buffer clock_root $trunk_cell $net [loads_of $net] $centre_x $centre_y]

# --------------------------------------------------------------------------
# Lane branches
# --------------------------------------------------------------------------

# Each lane gets a branch of two buffers, halfway to its clock pin and beside
# it. The lane pin and the column registers on that lane's ports hang from
# the second, so that a path across the lane boundary shares all of the tree
# down to the lane feed. The four branches are mirror images of one another.
set tree_nets {}
set branch_inputs {}
set port_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_cell} continue
    set lane_name [$inst getName]
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set toward [expr {$pin_x < $centre_x ? 1 : -1}]

    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $root_net} continue
        if {[$iterm isOutputSignal]} {
            lappend registers {*}[registers_after $net]
        } else {
            lappend registers {*}[register_before $net]
        }
    }
    set loads [list $clock_pin]
    foreach register [lsort -unique $registers] {
        set clock_input [$register findITerm CLK]
        if {[$clock_input getNet] eq $root_net} {
            lappend loads $clock_input
            lappend port_registers [$register getName]
        }
    }

    set middle [clock_buffer ${lane_name}_clock_branch $trunk_cell $root_net $loads \
        [expr {($centre_x + $pin_x) / 2.0}] [expr {($centre_y + $pin_y) / 2.0}]]
    lappend branch_inputs [[$block findInst ${lane_name}_clock_branch] findITerm A]
    set feed [clock_buffer ${lane_name}_clock_feed $feed_cell $middle [loads_of $middle] \
        [expr {$pin_x + $toward * $feed_offset}] $pin_y]
    lappend tree_nets [$feed getName]
    puts [format "cts: %s branch at %.1f %.1f, %d port registers" $lane_name $pin_x $pin_y [expr {[llength $loads] - 1}]]
}

# --------------------------------------------------------------------------
# Column tap
# --------------------------------------------------------------------------

# Every other sink on the root hangs from a column tap beside it, so that
# the root drives five buffers alone and the four branches stay matched.
set column_loads [lmap iterm [loads_of $root_net] { if {$iterm ni $branch_inputs} { set iterm } else continue }]
set column_net [clock_buffer clock_column_tap $trunk_cell $root_net $column_loads $centre_x [expr {$centre_y - 8.0}]]
lappend tree_nets [$column_net getName]

# The memory clock pins are taken off before the tree is built, because the
# builder would put them on a shallow tree of their own and clock them early.
# Each memory rejoins the leaf net of the register that captures its read
# data, which sits beside its pins.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set captures {}
    foreach iterm [$inst getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend captures {*}[registers_after [$iterm getNet]]
        }
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        lappend memory_pins [list $iterm $captures]
    }
}

# The ring domain is clocked through the clock mux. Its core clock input,
# which only scan shift selects, is taken off the column tree and rejoins
# the column tap after it. The ring tree then starts about as late as the
# column's own trees, to avoid shift hold misses from the core into the
# ring domain.
set ring_mux [$block findInst u_ring_clock.u_mux]
lappend tree_nets [[[$ring_mux findITerm X] getNet] getName]
set ring_core_input {}
foreach iterm [$ring_mux getITerms] {
    if {[$iterm getNet] eq $column_net} {
        $iterm disconnect
        lappend ring_core_input $iterm
    }
}

detailed_placement
set_dont_touch [get_cells {clock_trunk_entry clock_trunk_gap clock_root clock_column_tap
                           *_clock_branch *_clock_feed}]

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# Each lane feed balances its port registers against the lane's own
# insertion delay, which the lane's timing view gives. The skew bound stops
# the builder from clocking port registers apart to gain slack. CTS_ARGS
# carries any options of the tree builder beyond OpenROAD's own.
set tree_options [list -buf_list $tree_cells -root_buf $feed_cell \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -max_skew $tree_max_skew]
if {[info exists ::env(CTS_ARGS)]} {
    lappend tree_options {*}$::env(CTS_ARGS)
}
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_options

foreach iterm $ring_core_input { $iterm connect $column_net }

# A memory pin joins the first capture register's leaf that is below the
# cells' fanout limit of 8, since both clock pins of a memory on a leaf of 7
# would make it 9
proc leaf_with_room {registers} {
    foreach register $registers {
        set net [[$register findITerm CLK] getNet]
        if {[llength [loads_of $net]] < 8} { return $net }
    }
    return [[[lindex $registers 0] findITerm CLK] getNet]
}

foreach pair $memory_pins {
    lassign $pair iterm captures
    if {[llength $captures] == 0} {
        $iterm connect $column_net
    } else {
        $iterm connect [leaf_with_room $captures]
    }
}

# Repair would otherwise shorten the lane feeds' trees to gain slack on the
# port registers' own paths, which undoes their balance against the lanes
set tree_cells_built {}
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] eq "CLOCK"} { lappend tree_cells_built [$inst getName] }
}
set_dont_touch [get_cells $tree_cells_built]
puts "cts: [llength $tree_cells_built] tree cells kept as built"

# Port delays count from the mean clock arrival once the tree is built
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Column against lanes
# --------------------------------------------------------------------------

# Latest clock arrival inside the lane at the slew of its clock pin, from
# its timing view
proc lane_insertion {slew} {
    global lane_lib
    if {![file exists $lane_lib]} { return 0.0 }
    set stream [open $lane_lib]
    set text [read $stream]
    close $stream
    if {![regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]+)"} $text -> index] ||
        ![regexp {max_clock_tree_path;[^\}]*cell_rise[^\}]*values\("([^"]+)"} $text -> values]} {
        return 0.0
    }
    set index  [split $index ,]
    set values [split $values ,]
    for {set point 1} {$point < [llength $index] - 1} {incr point} {
        if {$slew <= [lindex $index $point]} break
    }
    set x0 [lindex $index [expr {$point - 1}]]
    set x1 [lindex $index $point]
    set y0 [lindex $values [expr {$point - 1}]]
    set y1 [lindex $values $point]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}

# Arrivals are compared on global routes, because the placement estimate
# makes the long unbuffered trunk and branches slower than they route.
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

set lane_pins   [get_pins -quiet {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}]
set column_pins {}
foreach pin [get_pins */CLK] {
    if {[string range [get_full_name $pin] 0 end-4] in $port_registers} continue
    if {"clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} { lappend column_pins $pin }
}
set lane_slew [get_property [lindex $lane_pins 0] slew_max_rise]
set internal  [lane_insertion $lane_slew]
proc column_gap {} {
    expr {[mean_arrival $::lane_pins] + $::internal - [mean_arrival $::column_pins]}
}

# Delay cells go in front of the column tap, the largest that does not
# overshoot first, until the column registers are clocked with the lanes'
# latest registers
set tap_input [[$block findInst clock_column_tap] findITerm A]
unset_dont_touch [get_cells clock_column_tap]
set count 0
foreach master $delay_cells {
    while {$count < $max_delay_cells && [column_gap] > $balance_tolerance} {
        set net [$tap_input getNet]
        clock_buffer clock_column_delay_$count $master $net [list $tap_input] \
            $centre_x [expr {$centre_y - 8.0 - 4.0 * ($count + 1)}]
        estimate_parasitics -global_routing
        if {[column_gap] < -$balance_tolerance} {
            set cell [$block findInst clock_column_delay_$count]
            set input_net [[$cell findITerm A] getNet]
            set output_net [[$cell findITerm X] getNet]
            $tap_input disconnect
            $tap_input connect $input_net
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output_net
            estimate_parasitics -global_routing
            break
        }
        incr count
    }
}
puts [format "cts: %d delay cells in front of the column, lanes %.3f ns later than the column, lane tree %.3f ns at %.3f ns slew" \
    $count [column_gap] $internal $lane_slew]

set_dont_touch [get_cells {clock_column_tap clock_column_delay_*}]

detailed_placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

source flow/kiewa_dpt/scenes.tcl
estimate_parasitics -placement
scene_slacks tree
lane_output_budgets on
repair_timing -setup -setup_margin $setup_margin
lane_output_budgets off
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
scene_slacks repaired

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
stage_report 4_1_cts
with_output_to_variable latency { report_clock_latency -include_internal_latency -scenes func_slow }
with_output_to_variable skew { report_clock_skew -include_internal_latency -scenes func_slow }
set stream [open $build_dir/reports/4_1_cts_clock.rpt w]
puts $stream $latency
puts $stream $skew
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    puts $stream [with_output_to_variable path {
        report_checks -to [get_pins $lane/in_valid] -path_delay max -scene func_slow -format full_clock_expanded
    }]
}
close $stream
stage_save 4_1_cts 1
