# ==========================================================================
# flat_timing.tcl  Flat timing of the top with four routed lanes
# ==========================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir
set session ${mode}_$corner

# ==========================================================================
# Views and design
# ==========================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

set libraries [dict create \
    slow [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] { read_liberty $kit/$library }

# The lane is linked from its routed netlist, not from its abstract
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design kiewa_dpt -hier

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# ==========================================================================
# Parasitics and constraints
# ==========================================================================

# The SDC measures its port budgets from the mean clock arrival, which
# needs the parasitics, and its loads need them read again afterwards.
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $::lanes { read_spef -path $lane $::env(FLAT_LANE_SPEF) }
}

read_parasitics
set ::clock_tree_built 1
read_sdc constraints/kiewa_dpt.$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Every driver with a load must have its parasitics. Open outputs (Q_N, the
# unused macro ports) are listed as unannotated too and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} { incr unannotated }
}

# ==========================================================================
# Whole design
# ==========================================================================

set report [open $out_dir/$session.rpt w]
set failures {}
puts $report [format "%-34s %9d" "drivers without parasitics" $unannotated]
if {$unannotated > 0} { lappend failures "$unannotated drivers without parasitics" }
set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
puts $report [format "%-34s %9.3f ns" "worst setup slack" $setup_wns]
puts $report [format "%-34s %9.3f ns" "worst hold slack" $hold_wns]
puts $report [format "%-34s %9.3f ns" "total negative setup slack" [sta::total_negative_slack -max]]
puts $report [format "%-34s %9.3f ns" "total negative hold slack" [sta::total_negative_slack -min]]
if {$setup_wns < 0} { lappend failures [format "setup %.3f ns" $setup_wns] }
if {$hold_wns < 0}  { lappend failures [format "hold %.3f ns" $hold_wns] }

# ==========================================================================
# Lane budgets
# ==========================================================================

# Mean clock arrival of a lane's registers, midway between early and late,
# as the lane's own port budgets count it. Macros are left out.
proc mean_arrival {lane} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock clk] {
        if {[string first "$lane/" [get_full_name $pin]] != 0} continue
        if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} continue
        with_output_to_variable text { report_arrival -digits 6 $pin }
        if {[scan [string range $text [string first "(clk ^) r " $text]+10 end] %f:%f early late] != 2} {
            error "flat: no arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    expr {$sum / $count}
}

# The lane's promise at its pins, from the mean arrival. Inputs arrive
# between -0.15 ns and the outside share (3.00 ns, or 16.00 ns in shift).
# Outputs leave by the period less 0.26 ns and the outside share, and not
# before 0.05 + 0.30 ns, the hold uncertainty and the output minimum.
set period [get_property [get_clocks clk] period]
set outside [dict get {func 3.00 shift 16.00} $mode]
set promise [dict create \
    input,max  $outside \
    input,min  -0.15 \
    output,max [expr {$period - 0.26 - $outside}] \
    output,min [expr {0.05 + 0.30}]]

# Paths from or to a top port are left to the top's port budgets, because
# the lane budgets cover two registers that share the clock trunk.
#
# A path enters a lane at its first pin inside after one outside, and
# leaves at its last pin inside before one outside. The arrival there
# against the lane's mean arrival splits the slack into the top's share
# and the lane's share of the promise.
proc boundary_point {path_end lane direction} {
    set found {}
    set outside_seen 0
    foreach point [$path_end points] {
        set inside [expr {[string first "$lane/" [get_full_name [$point pin]]] == 0}]
        if {$direction eq "input"} {
            if {$inside && $outside_seen} { return $point }
            if {!$inside} { set outside_seen 1 }
        } else {
            if {$inside} { set found $point }
            if {!$inside && $found ne ""} { return $found }
        }
    }
    return {}
}

puts $report ""
puts $report "Lane budgets, flat against the published promise (ns)"
set top_paths {}
puts $report [format "%-8s %-7s %-5s %6s %6s %8s %8s %8s %6s" \
    lane kind check paths mean slack top lane promise]
foreach lane $lanes {
    set mean [mean_arrival $lane]
    set inputs  [get_pins -of_objects [get_cells $lane] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $lane] -filter "direction == output"]
    foreach check {max min} {
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        set rows [dict create]

        # A path from one lane through the top into another is counted once,
        # as the receiving lane's input, and the top's share then holds the
        # sending lane's part too.
        foreach direction {input output} pins [list $inputs $outputs] {
            set limit [dict get $promise $direction,$check]
            set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 400 -endpoint_path_count 1]
            foreach path_end $ends {
                if {[$path_end is_unconstrained] || [$path_end is_output_delay]} continue
                set start [get_full_name [[lindex [$path_end points] 0] pin]]
                set end   [get_full_name [[$path_end path] pin]]
                if {[string first / $start] < 0} continue
                set from_lane [string match u_lane* $start]
                set to_lane   [string match u_lane* $end]
                if {$direction eq "output" && $to_lane} continue
                set kind [expr {$direction eq "output" ? "output" : ($from_lane ? "through" : "input")}]
                set point [boundary_point $path_end $lane $direction]
                if {$point eq ""} continue
                set slack   [expr {[$path_end slack] * 1e9}]
                set arrival [expr {[$point arrival] * 1e9 - $mean}]
                set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]

                # Margins of each side, which add up to the slack
                if {$direction eq "input" && $check eq "max"} {
                    set top [expr {$limit - $arrival}]
                } elseif {$direction eq "input"} {
                    set top [expr {$arrival - $limit}]
                } elseif {$check eq "max"} {
                    set top [expr {$required - $limit}]
                } else {
                    set top [expr {$limit - $required}]
                }
                set inside [expr {$slack - $top}]
                if {![dict exists $rows $kind]} {
                    dict set rows $kind [dict create paths 0 row_slack 1e9 row_top 1e9 row_inside 1e9 row_limit $limit row_path ""]
                }
                set row [dict get $rows $kind]
                dict incr row paths
                dict set row row_slack  [expr {min([dict get $row row_slack], $slack)}]
                dict set row row_inside [expr {min([dict get $row row_inside], $inside)}]
                if {$top < [dict get $row row_top]} {
                    dict set row row_top $top
                    dict set row row_path "$end from $start"
                }
                dict set rows $kind $row
            }
        }

        foreach kind {input through output} {
            if {![dict exists $rows $kind]} {
                puts $report [format "%-8s %-7s %-5s %6d %6.3f %8s %8s %8s %6s" $lane $kind $name 0 $mean - - - -]
                continue
            }
            dict with rows $kind {
                puts $report [format "%-8s %-7s %-5s %6d %6.3f %8.3f %8.3f %8.3f %6.2f" \
                    $lane $kind $name $paths $mean $row_slack $row_top $row_inside $row_limit]
                lappend top_paths [format "%-8s %-7s %-5s %s" $lane $kind $name $row_path]
                if {$row_slack < 0 || $row_top < 0 || $row_inside < 0} {
                    lappend failures [format "%s %s %s slack %.3f (top %.3f, lane %.3f)" \
                        $lane $kind $name $row_slack $row_top $row_inside]
                }
            }
        }
    }
}

puts $report ""
puts $report "Path of the least top share, by its endpoint and startpoint"
puts $report [join $top_paths "\n"]

# ==========================================================================
# Worst paths, all and across the lane pins
# ==========================================================================

foreach check {max min} {
    puts $report ""
    with_output_to_variable paths {
        report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end
    }
    puts $report $paths
}

set lane_pins [get_pins -of_objects [get_cells $lanes] -filter "direction != inout"]
foreach check {max min} {
    puts $report ""
    with_output_to_variable paths {
        report_checks -through $lane_pins -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end
    }
    puts $report $paths
    with_output_to_variable paths {
        report_checks -through $lane_pins -path_delay $check -fields {slew cap} -digits 3
    }
    puts $report $paths
}
close $report

# ==========================================================================
# Verdict and clock arrivals
# ==========================================================================

set verdict [open $out_dir/$session.txt w]
if {[llength $failures]} {
    puts $verdict "$session FAIL [join $failures {, }]"
} else {
    puts $verdict [format "%s PASS setup %.3f ns, hold %.3f ns" $session $setup_wns $hold_wns]
}
close $verdict

if {$mode eq "func"} { source scripts/targets.tcl }
