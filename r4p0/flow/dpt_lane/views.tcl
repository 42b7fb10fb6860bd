# ==========================================================================
# views.tcl  Lane abstract and timing view of one corner
# ==========================================================================

# Each corner runs in a session of its own with only its views loaded,
# since a session with several gives every view the slow clock to output.
source flow/dpt_lane/setup.tcl
set corner $::env(VIEW_CORNER)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_names  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_db $build_dir/final.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $macro_names $corner].lib

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The view is timed on sign-off's extraction at the corner's RC, written
# beside the views from the final DEF before this session. The router's own
# extraction, at nominal RC for every corner, made the clock to output of
# release 3.0's slow view up to 0.23 ns shorter than flat timing.
set rc   [dict get {slow max typ nom fast min} $corner]
set spef $build_dir/views/dpt_lane_$rc.spef
if {![file exists $spef]} { error "views: $spef is missing" }
read_spef $spef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The model would count the port driver into every arc, so the views are
# written from a copy of the constraints without it. The top times its own
# drivers.
set view_sdc $build_dir/views/dpt_lane.func.$corner.sdc
set source_file [open $sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source_file] \n] {^\s*set_driving_cell}]
close $source_file
set copy_file [open $view_sdc w]
puts $copy_file [join $lines \n]
close $copy_file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

set raw_view $build_dir/views/dpt_lane_$corner.raw.lib
write_timing_model -library_name dpt_lane_$corner -cell_name dpt_lane $raw_view
report_clock_latency -digits 3

# Every check and clock-to-output arc is made 20 ps harder. On the same
# parasitics the written view still differed from flat timing at the top's
# first load by up to 12.6 ps (u_lane3/trk_cost[5] at slow hold, release
# 4.0's final lane), and the top must never see a lane faster than flat.
set guard 0.020
set stream [open $raw_view]
set text [read $stream]
close $stream

proc group_end {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "views: unbalanced group at $start"
}

proc shift_numbers {body offset} {
    set result ""
    set position 0
    foreach number [regexp -all -inline -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $body] {
        lassign $number first last
        append result [string range $body $position [expr {$first - 1}]] \
            [format %.5f [expr {[string range $body $first $last] + $offset}]]
        set position [expr {$last + 1}]
    }
    return [append result [string range $body $position end]]
}

proc shift_tables {group tables offset} {
    set pattern "(?:[join $tables |])"
    append pattern {\s*\([^)]*\)\s*\x7b[^\x7d]*?values\s*\(([^)]*)\)}
    set result ""
    set position 0
    foreach {whole body} [regexp -all -inline -indices $pattern $group] {
        lassign $body first last
        append result [string range $group $position [expr {$first - 1}]] \
            [shift_numbers [string range $group $first $last] $offset]
        set position [expr {$last + 1}]
    }
    return [append result [string range $group $position end]]
}

set guarded ""
set position 0
set arcs 0
while {[regexp -indices -start $position {timing\s*\(\s*\)\s*\{} $text found]} {
    set start [lindex $found 0]
    set end [group_end $text $start]
    set group [string range $text $start $end]
    set timing_type ""
    regexp {timing_type\s*:\s*(\w+)} $group -> timing_type
    switch -- $timing_type {
        setup_rising - hold_rising {
            set group [shift_tables $group {rise_constraint fall_constraint} $guard]
            incr arcs
        }
        rising_edge {
            # The early times stand in the group with an sdf_cond
            set sign [expr {[string match *sdf_cond* $group] ? -1 : 1}]
            set group [shift_tables $group {cell_rise cell_fall} [expr {$sign * $guard}]]
            incr arcs
        }
    }
    append guarded [string range $text $position [expr {$start - 1}]] $group
    set position [expr {$end + 1}]
}
append guarded [string range $text $position end]

set stream [open $build_dir/dpt_lane_$corner.lib w]
puts -nonewline $stream $guarded
close $stream
puts "views: dpt_lane_$corner.lib with a guard of [expr {$guard * 1000}] ps on $arcs arcs"

# The top routes over the lane on TopMetal2 alone
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/dpt_lane.lef
}
