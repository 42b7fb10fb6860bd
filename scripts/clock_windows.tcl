# ==========================================================================
# clock_windows.tcl  Published clock windows of the lane
# ==========================================================================

set level    $::env(WINDOW_LEVEL)
set corner   $::env(WINDOW_CORNER)
set mode     $::env(WINDOW_MODE)
set out_dir  $::env(WINDOW_OUT)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out_dir

# ==========================================================================
# Views and design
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

read_verilog $::env(WINDOW_LANE_NETLIST)
if {$level eq "top"} {
    read_verilog $::env(WINDOW_TOP_NETLIST)
    link_design kiewa_dpt -hier
} else {
    link_design dpt_lane
}

proc read_parasitics {} {
    if {$::level eq "top"} {
        read_spef $::env(WINDOW_TOP_SPEF)
        foreach lane $::lanes { read_spef -path $lane $::env(WINDOW_LANE_SPEF) }
    } else {
        read_spef $::env(WINDOW_LANE_SPEF)
    }
}

# ==========================================================================
# Constraints
# ==========================================================================

# The lane alone is timed from its clk pin with the slew that the top
# delivers there. Its SDC is read without the driving-cell line, because
# that cell's delay would sit in front of the pin and no command takes it
# off a port again.
read_parasitics
set ::clock_tree_built 1
if {$level eq "top"} {
    read_sdc constraints/kiewa_dpt.$mode.sdc
} else {
    set stream [open constraints/dpt_lane.$mode.sdc]
    set text [read $stream]
    close $stream
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}]
    if {[llength $kept] != [llength [split $text "\n"]] - 1} {
        error "windows: expected one driving-cell line in constraints/dpt_lane.$mode.sdc"
    }
    set lane_sdc $out_dir/dpt_lane_${mode}_$corner.sdc
    set stream [open $lane_sdc w]
    puts $stream [join $kept "\n"]
    close $stream
    read_sdc $lane_sdc

    set stream [open $::env(WINDOW_PIN_SLEWS)]
    set slews [read $stream]
    close $stream
    if {![regexp "\n$corner\\s+(\\S+)\\s+(\\S+)" "\n$slews" -> rise_slew fall_slew]} {
        error "windows: no $corner pin slew in $::env(WINDOW_PIN_SLEWS)"
    }
    set_input_transition -rise $rise_slew [get_ports clk]
    set_input_transition -fall $fall_slew [get_ports clk]
}
set_propagated_clock [all_clocks]
read_parasitics

# Every driver with a load must have its parasitics, open outputs aside
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} continue
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} { incr unannotated }
}
if {$unannotated} { error "windows: $unannotated drivers without parasitics" }

set period [get_property [get_clocks clk] period]
set half   [expr {$period / 2.0}]

# ==========================================================================
# Arrivals
# ==========================================================================

# Earliest and latest arrival of both edges at a pin, the trailing edge
# counted from the ideal falling edge at the core pin
proc pin_window {pin} {
    set window {}
    foreach edge {rise fall} offset [list 0.0 $::half] {
        set early [get_property $pin arrival_min_$edge]
        set late  [get_property $pin arrival_max_$edge]
        if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
            error "windows: no $edge arrival at [get_full_name $pin]"
        }
        lappend window [expr {$early - $offset}] [expr {$late - $offset}]
    }
    return $window
}

# Window over a group of pins, and the mean of early and late on the
# leading edge, as the lane's port budgets count it
proc group_window {pins} {
    if {![llength $pins]} { error "windows: empty sink group" }
    set lead_early 1e9
    set lead_late -1e9
    set trail_early 1e9
    set trail_late -1e9
    set sum 0.0
    foreach pin $pins {
        lassign [pin_window $pin] rise_early rise_late fall_early fall_late
        set lead_early  [expr {min($lead_early, $rise_early)}]
        set lead_late   [expr {max($lead_late, $rise_late)}]
        set trail_early [expr {min($trail_early, $fall_early)}]
        set trail_late  [expr {max($trail_late, $fall_late)}]
        set sum [expr {$sum + ($rise_early + $rise_late) / 2.0}]
    }
    list $lead_early $lead_late $trail_early $trail_late [expr {$sum / [llength $pins]}] [llength $pins]
}

# Flop clock pins of the cells that own the given pins, macros and clock
# gates left out
proc clock_pins_of {pins} {
    set cells [dict create]
    foreach pin $pins {
        set cell [$pin instance]
        dict set cells [get_full_name $cell] $cell
    }
    set found {}
    foreach cell [dict values $cells] {
        set master [get_property $cell ref_name]
        if {$master eq $::macro_master || [string match *lgcp* $master]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        # Unused spare flops have their clock tied low
        if {[string match spare_* [get_full_name $cell]] && $clock_pin ne "" && ![llength [get_property $clock_pin clocks]]} continue
        if {$clock_pin ne ""} { lappend found $clock_pin }
    }
    return $found
}

set rows {}
proc add_rows {place window} {
    lassign $window lead_early lead_late trail_early trail_late
    lappend ::rows [format "%-6s %-17s %-8s %8.3f %8.3f" $::corner $place leading $lead_early $lead_late]
    lappend ::rows [format "%-6s %-17s %-8s %8.3f %8.3f" $::corner $place trailing $trail_early $trail_late]
}

# ==========================================================================
# Lane clock pins in the top
# ==========================================================================

if {$level eq "top"} {
    set pins {}
    set rise_slew 0.0
    set fall_slew 0.0
    foreach lane $lanes {
        set pin [get_pins $lane/clk]
        lappend pins $pin
        add_rows $lane [pin_window $pin]
        set rise_slew [expr {max($rise_slew, [get_property $pin slew_max_rise])}]
        set fall_slew [expr {max($fall_slew, [get_property $pin slew_max_fall])}]
    }
    add_rows all_lanes [group_window $pins]

    set stream [open $out_dir/pin_slew_${mode}_$corner.txt w]
    puts $stream [format "%s %.4f %.4f" $corner $rise_slew $fall_slew]
    close $stream

    # Column registers on each lane's ports and the top's share of each
    # port path, clock left out: from the column register's clock pin to
    # the lane pin for inputs, and from the lane pin to the column
    # register's setup or hold point for outputs
    set stream [open $out_dir/column_${mode}_$corner.txt w]
    foreach lane $lanes {
        set inputs  [get_pins -of_objects [get_cells $lane] -filter "direction == input"]
        set outputs [get_pins -of_objects [get_cells $lane] -filter "direction == output"]
        set inputs  [lsearch -all -inline -not -regexp $inputs {/(clk|rst_n|scan_en|scan_mode)$}]
        set feeding   [get_fanin -to $inputs -startpoints_only -flat]
        set receiving [get_fanout -from $outputs -endpoints_only -flat]
        set column {}
        foreach pin [clock_pins_of [concat $feeding $receiving]] {
            if {![string match u_lane* [get_full_name $pin]]} { lappend column $pin }
        }
        lassign [group_window $column] lead_early lead_late - - mean count

        set shares [dict create]
        foreach direction {input output} pins [list $inputs $outputs] {
            foreach check {max min} {
                set worst [expr {$check eq "max" ? -1e9 : 1e9}]
                set paths 0
                foreach path_end [find_timing_paths -through $pins -path_delay $check \
                        -group_path_count 1000 -endpoint_path_count 1] {
                    if {[$path_end is_unconstrained] || [$path_end is_output_delay]} continue
                    set points [$path_end points]
                    set start [get_full_name [[lindex $points 0] pin]]
                    set end   [get_full_name [[$path_end path] pin]]
                    if {[string first / $start] < 0} continue
                    set inside_start [string match $lane/* $start]
                    set inside_end   [string match $lane/* $end]
                    if {$direction eq "input" && ($inside_start || !$inside_end)} continue
                    if {$direction eq "output" && (!$inside_start || $inside_end)} continue
                    set boundary {}
                    set previous {}
                    foreach point $points {
                        set inside [string match $lane/* [get_full_name [$point pin]]]
                        if {$direction eq "input" && $inside} { set boundary $point; break }
                        if {$direction eq "output" && !$inside} { set boundary $previous; break }
                        set previous $point
                    }
                    if {$boundary eq ""} { error "windows: no boundary on the path to $end" }
                    set crossing [expr {[$boundary arrival] * 1e9}]
                    if {$direction eq "input"} {
                        set launch [lindex [clock_pins_of [list [[lindex $points 0] pin]]] 0]
                        if {$launch eq ""} { error "windows: no clock pin at $start" }
                        set share [expr {$crossing - [get_property $launch arrival_${check}_rise]}]
                    } else {
                        set margin [expr {[$path_end margin] * 1e9}]
                        set arrival [expr {[$path_end data_arrival_time] * 1e9}]
                        set share [expr {$check eq "max" ? $arrival - $crossing + $margin : $arrival - $crossing - $margin}]
                    }
                    set worst [expr {$check eq "max" ? max($worst, $share) : min($worst, $share)}]
                    incr paths
                }
                if {!$paths} { error "windows: no $direction paths of $lane in $mode" }
                dict set shares $direction,$check $worst
                dict set shares $direction,paths $paths
            }
        }
        puts $stream [format "%-6s %-6s %-8s %8.3f %8.3f %8.3f %5d %8.3f %8.3f %8.3f %8.3f %5d %5d" \
            $mode $corner $lane $lead_early $lead_late $mean $count \
            [dict get $shares input,max] [dict get $shares input,min] \
            [dict get $shares output,max] [dict get $shares output,min] \
            [dict get $shares input,paths] [dict get $shares output,paths]]
    }
    close $stream
}

# ==========================================================================
# Sinks inside the lane, from its clk pin
# ==========================================================================

if {$level eq "lane"} {
    set port_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] \
        {^(rst_n|scan_en|scan_mode)$}]
    set input_registers  [clock_pins_of [get_fanout -from $port_inputs -endpoints_only -flat]]
    set output_registers [clock_pins_of [get_fanin -to [all_outputs] -startpoints_only -flat]]
    set flops [clock_pins_of [all_registers -edge_triggered -clock_pins]]
    set macro_pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {
        foreach name {A_CLK B_CLK} {
            lappend macro_pins [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
        }
    }
    set package [open rtl/dpt_pkg.sv]
    regexp {LAGS\s*=\s*(\d+)} [read $package] -> lags
    close $package
    set expected [expr {2 * (($lags + 3) / 4)}]
    if {[llength $macro_pins] != $expected} { error "windows: [llength $macro_pins] macro clock pins, not $expected" }

    set stream [open $out_dir/lane_mean_${mode}_$corner.txt w]
    foreach place {input_registers output_registers flops macro_pins all_sinks} \
            pins [list $input_registers $output_registers $flops $macro_pins [concat $flops $macro_pins]] {
        set window [group_window $pins]
        add_rows $place $window
        puts $stream [format "%-6s %-17s %8.3f %5d" $corner $place [lindex $window 4] [lindex $window 5]]
    }
    close $stream
}

set stream [open $out_dir/${level}_${mode}_$corner.txt w]
puts $stream [join $rows "\n"]
close $stream
puts [join $rows "\n"]
