# ==========================================================================
# view_timing.tcl  Lane pin timing, flat or through the lane view
# ==========================================================================

set side     $::env(VIEW_SIDE)
set corner   $::env(VIEW_CORNER)
set handoff  $::env(VIEW_HANDOFF)
set result   $::env(VIEW_RESULT)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lanes    {u_lane0 u_lane1 u_lane2 u_lane3}

# ==========================================================================
# Views and design
# ==========================================================================

set libraries [dict create \
    slow [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] { read_liberty $kit/$library }
set rc [dict get {slow max fast min} $corner]

# Both sides read the same top netlist, parasitics and constraints, so the
# lane is the only difference between them
if {$side eq "flat"} {
    read_verilog $handoff/dpt_lane/dpt_lane.v
    read_verilog $handoff/kiewa_dpt/kiewa_dpt.v
    link_design kiewa_dpt -hier
    read_spef $handoff/kiewa_dpt/kiewa_dpt_$rc.spef
    foreach lane $lanes { read_spef -path $lane $handoff/dpt_lane/dpt_lane_$rc.spef }
} else {
    read_liberty $handoff/dpt_lane/dpt_lane_$corner.lib
    read_verilog $handoff/kiewa_dpt/kiewa_dpt.v
    link_design kiewa_dpt
    read_spef $handoff/kiewa_dpt/kiewa_dpt_$rc.spef
}
read_sdc $handoff/kiewa_dpt/kiewa_dpt.func.$corner.sdc

# ==========================================================================
# Lane pins
# ==========================================================================

# The worst path through each lane pin is read at the top's own pins on
# either side of the lane, which are the same cells and wires in both
# sessions. An output gives the arrival at its first load in the top, an
# input the latest (setup) or earliest (hold) arrival at its driver in the
# top that the lane accepts, both from the clock edge at the core pin.
proc boundary_figure {path_end lane direction check} {
    set slack [expr {[$path_end slack] * 1e9}]
    set inside_seen 0
    set outside {}
    foreach point [$path_end points] {
        set inside [expr {[string first "$lane/" [get_full_name [$point pin]]] == 0}]
        if {$direction eq "output" && $inside} { set inside_seen 1 }
        if {$direction eq "output" && !$inside && $inside_seen} {
            return [expr {[$point arrival] * 1e9}]
        }
        if {$direction eq "input" && $inside && $outside ne ""} {
            set arrival [expr {[$outside arrival] * 1e9}]
            return [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
        if {!$inside} { set outside $point }
    }
    return {}
}

set stream [open $result w]
puts $stream [join [list lane pin direction check figure slack endpoint] \t]
foreach lane $lanes {
    foreach pin [get_pins -of_objects [get_cells $lane]] {
        set name [string range [get_full_name $pin] [string length $lane/] end]
        if {$name eq "clk"} continue
        set direction [get_property $pin direction]
        foreach check {max min} {
            set row [list $lane $name $direction $check none 0 none]
            foreach path_end [find_timing_paths -through $pin -path_delay $check -sort_by_slack \
                                  -group_path_count 1 -endpoint_path_count 1] {
                if {[$path_end is_unconstrained]} continue
                set figure [boundary_figure $path_end $lane $direction $check]
                if {$figure eq ""} continue
                set row [list $lane $name $direction $check [format %.4f $figure] \
                    [format %.4f [expr {[$path_end slack] * 1e9}]] [get_full_name [[$path_end path] pin]]]
                break
            }
            puts $stream [join $row \t]
        }
    }
}
close $stream
puts "view timing: $side $corner written to $result"
