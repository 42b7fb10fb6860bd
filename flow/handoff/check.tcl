# ==========================================================================
# check.tcl  Fresh timing session on the hand-off set
# ==========================================================================

source flow/handoff/corners.tcl
set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set root    $::env(HANDOFF_ROOT)
set result  $::env(HANDOFF_RESULT)
set views   $root/$level
set rc      [dict get $corner_rc $corner]

# --------------------------------------------------------------------------
# Hand-off set
# --------------------------------------------------------------------------

foreach library [corner_libraries $corner $level $root/dpt_lane] { read_liberty $library }
read_verilog $views/$level.v
link_design $level

# Every warning while the constraints are read counts, as an object that
# matches nothing would
set sdc $views/$level.$mode.$corner.sdc
with_output_to_variable sdc_report [list read_sdc $sdc]
puts -nonewline $sdc_report
set unmatched [lsearch -all -inline -regexp [split $sdc_report \n] {^(Warning|Error)}]
if {![llength [all_clocks]]} { error "check: $sdc defines no clock" }
read_spef $views/${level}_$rc.spef

# --------------------------------------------------------------------------
# Parasitic annotation
# --------------------------------------------------------------------------

# Every driver that the timer lists without parasitics counts, unless its
# net joins no other pin or port (Q_N, unused macro ports).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed [dict create]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    dict set listed [string map {\\ {}} $name] 1
}
set unannotated {}
foreach net [get_nets *] {
    set pins [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    if {[llength $pins] < 2} continue
    foreach pin $pins {
        if {[dict exists $listed [get_full_name $pin]]} { lappend unannotated [get_full_name $pin] }
    }
}

# --------------------------------------------------------------------------
# Worst slack
# --------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set ends {}
foreach side {max min} {
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    lappend ends [get_full_name [[$path_end path] pin]]
}

# Output ports alone, where the budgets meet the clock arrivals
set outputs {}
foreach side {max min} {
    set path_end [lindex [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    lappend outputs [format %.6f [expr {[$path_end slack] * 1e9}]]
}

set stream [open $result w]
puts $stream [join [list $level $mode $corner [format %.6f $setup] [format %.6f $hold] \
    [llength $unmatched] [llength $unannotated] {*}$ends {*}$outputs] \t]
foreach item $unmatched   { puts $stream "constraints\t$item" }
foreach item $unannotated { puts $stream "unannotated\t$item" }
close $stream
puts "check: $level $mode $corner setup [format %.4f $setup] hold [format %.4f $hold]"
