# ==========================================================================
# clock_report.tcl  Clock trees, insertion, skew and hold of the top
# ==========================================================================

set mode     $::env(REPORT_MODE)
set corner   $::env(REPORT_CORNER)
set out_dir  $::env(REPORT_OUT)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out_dir
set session ${mode}_$corner

# ==========================================================================
# Views, design and constraints
# ==========================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro_master.lef

set libraries [dict create \
    slow [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               sg13g2_sram/lib/${macro_master}_slow_1p08V_125C.lib] \
    fast [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] { read_liberty $kit/$library }

read_verilog $::env(REPORT_LANE_NETLIST)
read_verilog $::env(REPORT_TOP_NETLIST)
link_design kiewa_dpt -hier

proc read_parasitics {} {
    read_spef $::env(REPORT_TOP_SPEF)
    foreach lane $::lanes { read_spef -path $lane $::env(REPORT_LANE_SPEF) }
}

read_parasitics
set ::clock_tree_built 1
read_sdc constraints/kiewa_dpt.$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} continue
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} { incr unannotated }
}
if {$unannotated} { error "report: $unannotated drivers without parasitics" }

set text ""
proc line {args} { append ::text [format {*}$args] "\n" }
proc rule {title} {
    line ""
    line "%s" [string repeat - 78]
    line "%s" $title
    line "%s" [string repeat - 78]
}

proc is_leaf {cell} {
    expr {[get_lib_cells -quiet */[get_property $cell ref_name]] ne ""}
}

proc is_sink {cell} {
    set master [get_property $cell ref_name]
    if {$master eq $::macro_master} { return 1 }
    if {[string match *lgcp* $master]} { return 0 }
    get_property [get_lib_cells */$master] is_sequential
}

# Lane copies are named by their first component, column cells by the RTL
# unit before the first dot
proc unit_of {name} {
    if {[regexp {^(u_lane\d)/([^./]+)} $name -> lane unit]} { return "$lane/$unit" }
    regsub {[.$\[].*$} $name {} unit
    return $unit
}

# ==========================================================================
# Tree structure
# ==========================================================================

# Segment of a clock cell, from its name or from the cell that drives it
proc segment_of {name parent} {
    switch -regexp -matchvar match -- $name {
        {^(u_lane\d)/}                 { return "[lindex $match 1] inside" }
        {^(u_lane\d)_clock_}           { return "[lindex $match 1] branch" }
        {^clock_trunk_|^clock_root$}   { return trunk }
        {^clock_column_}               { return "column tap" }
        {^u_ring_clock\.}              { return "clock mux" }
    }
    switch -regexp -matchvar match -- $parent {
        {^(u_lane\d) branch$} { return "[lindex $match 1] bank tree" }
        {^column tap$}        { return "column tree" }
        {^clock mux$}         { return "ring tree" }
    }
    return $parent
}

# The fanout walk stops at the lane boundary, so a lane clock pin is
# followed to the loads of the lane's own clock net
proc loads_of {driver} {
    set loads [get_fanout -from $driver -pin_levels 1 -trace_arcs enabled]
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[regexp {^(u_lane\d)/clk$} [get_full_name $pin] -> lane]} {
                dict set ::lane_drivers $lane [get_full_name [$driver instance]]
                lappend loads {*}[get_pins -of_objects [get_nets $lane/clk]]
            }
        }
    }
    return $loads
}

# Walks the clock network from a port through every enabled arc. Each
# cell records its segment, master and depth in cells from the port, and
# each sink the depth and segment of the cell that drives it.
proc walk_tree {port} {
    set ::lane_drivers [dict create]
    set cells [dict create]
    set sinks [dict create]
    set front [list [list [get_ports $port] port 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item driver segment depth
            foreach load [loads_of $driver] {
                if {[get_full_name $load] eq [get_full_name $driver] || [get_property $load direction] ne "input"} continue
                set cell [$load instance]
                if {![is_leaf $cell]} continue
                set name [get_full_name $cell]
                if {[is_sink $cell]} {
                    dict set sinks [get_full_name $load] [list $segment $depth [get_property $cell ref_name]]
                    continue
                }
                if {[dict exists $cells $name]} continue
                set cell_segment [segment_of $name $segment]
                set blocked 1
                foreach output [get_fanout -from $load -pin_levels 1 -trace_arcs enabled] {
                    if {[get_property $output direction] eq "output"} {
                        lappend next [list $output $cell_segment [expr {$depth + 1}]]
                        set blocked 0
                    }
                }
                dict set cells $name [list $cell_segment [get_property $cell ref_name] [expr {$depth + 1}] $blocked]
            }
        }
        set front $next
    }
    list $cells $sinks
}

proc named_cells {cells} {
    set named {}
    dict for {name info} $cells {
        if {[regexp {^(clock_|u_lane\d_clock_|u_ring_clock\.)} $name]} { lappend named [list $name {*}$info] }
    }
    lsort -index 3 -integer $named
}

if {$corner eq "slow"} {
    set sources [dict get {func {clk ring_clk} shift {clk}} $mode]
    foreach port $sources {
        lassign [walk_tree $port] cells sinks
        set clock_names [lmap clock [get_property [get_ports $port] clocks] { get_name $clock }]
        rule "Tree from port $port in $mode ([join $clock_names {, }]), rising arrival at slow"
        line "%-34s %-22s %-14s %5s %8s %8s" cell master segment level early late
        foreach item [named_cells $cells] {
            lassign $item name segment master depth blocked
            if {$blocked} {
                line "%-34s %-22s %-14s %5d %17s" $name $master $segment $depth "held by mode"
                continue
            }
            set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            line "%-34s %-22s %-14s %5d %8.3f %8.3f" $name $master $segment $depth \
                [get_property $output arrival_min_rise] [get_property $output arrival_max_rise]
        }
        dict for {lane driver} $::lane_drivers {
            line "%-34s %-22s %-14s %5d   driven by %s" $lane/clk "lane pin" "$lane branch" \
                [lindex [dict get $cells $driver] 2] $driver
        }

        line ""
        line "%-16s %-58s %6s %6s" segment "cells by master" sinks levels
        set segments [lsort -unique [concat [lmap info [dict values $cells] { lindex $info 0 }] \
                                            [lmap info [dict values $sinks] { lindex $info 0 }]]]
        foreach segment $segments {
            set masters [dict create]
            dict for {name info} $cells {
                if {[lindex $info 0] eq $segment} { dict incr masters [lindex $info 1] }
            }
            set counts [lmap master [lsort [dict keys $masters]] { format "%s %d" [string map {sg13g2_ {}} $master] [dict get $masters $master] }]
            set depths [lmap info [dict values $sinks] { if {[lindex $info 0] eq $segment} { lindex $info 1 } else continue }]
            set levels [expr {[llength $depths] ? "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" : "-"}]
            line "%-16s %-58s %6d %6s" $segment [join $counts ", "] [llength $depths] $levels
        }
        set macro_pins [llength [lmap {pin info} $sinks { if {[lindex $info 2] eq $macro_master} { set pin } else continue }]]
        line "%d cells, %d sinks of which %d macro clock pins" [dict size $cells] [dict size $sinks] $macro_pins
    }
}

# ==========================================================================
# Insertion and skew
# ==========================================================================

# Sinks of each group with their rising arrival, early and late, with the
# constraints' derates and without them. The ring domain is kept apart
# from the core domain by the clocks that reach each pin.
set core_clock clk
set ring_clock [dict get {func ring_core shift ring_shift} $mode]
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match *lgcp* [get_property $cell ref_name]]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set name [get_full_name $pin]
    set is_macro [expr {[get_property $cell ref_name] eq $macro_master}]
    if {$is_macro && [get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
    if {$ring_clock in $clocks} {
        set group ring
    } elseif {$core_clock in $clocks} {
        set group [expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : "column"}]
        if {$is_macro} { dict lappend groups macros $pin }
        if {$is_macro && $group eq "column"} { set group column_macros }
    } else {
        continue
    }
    dict lappend groups $group $pin
}

proc arrivals {pins} {
    set early 1e9
    set late -1e9
    foreach pin $pins {
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set late  [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    list $early $late
}

set order {u_lane0 u_lane1 u_lane2 u_lane3 column column_macros macros ring}
foreach group $order {
    if {![dict exists $groups $group]} { error "report: no sinks in group $group" }
}
# Two clock pins a memory, one memory for four lags in each lane and two in
# the column
set package [open rtl/dpt_pkg.sv]
regexp {LAGS\s*=\s*(\d+)} [read $package] -> lags
close $package
set expected [expr {2 * (4 * (($lags + 3) / 4) + 2)}]
set macro_count [llength [dict get $groups macros]]
if {$macro_count != $expected} { error "report: $macro_count macro clock pins, not $expected" }

set derated [dict create]
foreach group $order { dict set derated $group [arrivals [dict get $groups $group]] }
set core_pins {}
foreach group {u_lane0 u_lane1 u_lane2 u_lane3 column column_macros} { lappend core_pins {*}[dict get $groups $group] }
set core_derated [arrivals $core_pins]
unset_timing_derate
set nominal [dict create]
foreach group $order { dict set nominal $group [arrivals [dict get $groups $group]] }
set core_nominal [arrivals $core_pins]

rule "Insertion from the clock ports, $mode at $corner (ns)"
line "%-14s %6s %9s %9s %7s %9s %9s %7s" group sinks earliest latest spread "early 5%" "late 5%" spread
foreach group [concat $order core] {
    if {$group eq "core"} {
        set count [llength $core_pins]
        lassign $core_nominal early late
        lassign $core_derated early_derated late_derated
    } else {
        set count [llength [dict get $groups $group]]
        lassign [dict get $nominal $group] early late
        lassign [dict get $derated $group] early_derated late_derated
    }
    line "%-14s %6d %9.3f %9.3f %7.3f %9.3f %9.3f %7.3f" $group $count $early $late [expr {$late - $early}] \
        $early_derated $late_derated [expr {$late_derated - $early_derated}]
}
lassign $core_nominal early late
line "core domain: insertion %.3f ns against 5.1 ns, skew %.3f ns against 0.7 ns, without derates" \
    $late [expr {$late - $early}]
set summary [format "%s insertion %.3f skew %.3f" $session $late [expr {$late - $early}]]

# Hold is timed with the constraints' derates again
read_sdc constraints/kiewa_dpt.$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# ==========================================================================
# Hold
# ==========================================================================

set hold_wns [sta::worst_slack -min]
append summary [format " hold %.3f" $hold_wns]
rule "Hold, $mode at $corner, worst endpoints"
line "worst hold slack %.3f ns" $hold_wns
with_output_to_variable ends {
    report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end -digits 3
}
append text $ends
if {$corner eq "fast"} {
    with_output_to_variable paths {
        report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded \
            -fields {cap slew} -digits 3
    }
    set first [string first Startpoint: $paths]
    set second [string first Startpoint: $paths [expr {$first + 1}]]
    if {$first < 0} { error "report: no hold path at $session" }
    if {$second < 0} { set second end }
    append text "\nThinnest path in full\n" [string trimright [string range $paths $first [expr {$second - 1}]]] "\n"
}

# ==========================================================================
# Hold buffers
# ==========================================================================

# Counted from the netlists, which are the same at every corner. Repair
# names its cells hold followed by a number. One lane stands for the four.
if {$session eq "func_slow"} {
    proc cell_area {cell} {
        get_property [get_lib_cells */[get_property $cell ref_name]] area
    }
    set cell_area [dict create dpt_lane 0.0 kiewa_dpt 0.0]
    set hold_area [dict create dpt_lane 0.0 kiewa_dpt 0.0]
    set hold_cells [dict create dpt_lane {} kiewa_dpt {}]
    set repaired [dict create]
    foreach cell [get_cells -hierarchical *] {
        if {![is_leaf $cell]} continue
        set master [get_property $cell ref_name]
        if {$master eq $macro_master || [string match sg13g2_fill* $master] ||
            [string match sg13g2_decap* $master]} continue
        set name [get_full_name $cell]
        if {[regexp {^u_lane[1-3]/} $name]} continue
        set level [expr {[string match u_lane0/* $name] ? "dpt_lane" : "kiewa_dpt"}]
        set area [cell_area $cell]
        dict set cell_area $level [expr {[dict get $cell_area $level] + $area}]
        if {![regexp {(^|/)hold\d+$} $name]} continue
        dict set hold_area $level [expr {[dict get $hold_area $level] + $area}]
        dict lappend hold_cells $level $master

        set output [get_pins -of_objects $cell -filter "direction == output"]
        set places {}
        foreach end [get_fanout -from $output -endpoints_only] {
            set end_cell [$end instance]
            if {[get_full_name $end_cell] eq ""} {
                lappend places "output ports"
            } elseif {[get_property $end_cell ref_name] eq $macro_master} {
                lappend places "[unit_of [get_full_name $end_cell]] memory inputs"
            } else {
                lappend places "[unit_of [get_full_name $end_cell]] registers"
            }
        }
        foreach place [lsort -unique $places] { dict incr repaired $place }
    }

    rule "Hold buffers against standard-cell area, fill left out"
    line "%-16s %7s %12s %10s %7s  %s" level count "cells um2" "hold um2" share "cells by master"
    set total_cells 0.0
    set total_hold 0.0
    set total_count 0
    foreach level {dpt_lane kiewa_dpt} copies {4 1} {
        set cells [dict get $cell_area $level]
        set hold  [dict get $hold_area $level]
        set count [llength [dict get $hold_cells $level]]
        set masters [dict create]
        foreach master [dict get $hold_cells $level] { dict incr masters $master }
        set counts [lmap master [lsort [dict keys $masters]] {
            format "%s %d" [string map {sg13g2_ {}} $master] [dict get $masters $master]
        }]
        line "%-16s %7d %12.0f %10.0f %6.2f%%  %s" $level $count $cells $hold [expr {100.0 * $hold / $cells}] [join $counts ", "]
        set total_cells [expr {$total_cells + $copies * $cells}]
        set total_hold  [expr {$total_hold + $copies * $hold}]
        incr total_count [expr {$copies * $count}]
    }
    set share [expr {100.0 * $total_hold / $total_cells}]
    line "%-16s %7d %12.0f %10.0f %6.2f%%  limit 10%%" "four lanes, top" $total_count $total_cells $total_hold $share
    append summary [format " hold_share %.2f" $share]

    rule "Where hold was repaired, hold buffers by the endpoints behind them"
    line "A buffer whose endpoints lie in several units counts in each."
    line "%-34s %8s" endpoints buffers
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $repaired] {
        line "%-34s %8d" $unit $count
    }
}

set stream [open $out_dir/$session.txt w]
puts -nonewline $stream $text
close $stream
set stream [open $out_dir/$session.summary w]
puts $stream $summary
close $stream
puts $summary
