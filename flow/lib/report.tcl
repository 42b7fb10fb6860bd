# ==========================================================================
# report.tcl  Stage reports and saved views
# ==========================================================================

# Standard-cell area over the core less the macro footprints, in percent
proc stage_utilization {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set core_area  [expr {double([$core dx]) * [$core dy]}]
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    expr {100.0 * $cell_area / ($core_area - $macro_area)}
}

# Timing and size of a stage, to the log and to reports/STAGE.rpt
proc stage_report {stage} {
    global build_dir
    file mkdir $build_dir/reports
    set file $build_dir/reports/$stage.rpt
    set text ""
    append text "stage $stage\n"
    append text [format "utilization_pct  %.2f\n" [stage_utilization]]
    append text [format "instances        %d\n" [llength [[ord::get_db_block] getInsts]]]
    append text [format "setup_wns_ns     %.3f\n" [sta::worst_slack -max]]
    append text [format "setup_tns_ns     %.3f\n" [sta::total_negative_slack -max]]
    append text [format "hold_wns_ns      %.3f\n" [sta::worst_slack -min]]
    append text "\n"
    append text [with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -format end}]
    append text $paths
    append text [with_output_to_variable worst {report_checks -path_delay max -fields {slew cap fanout} -digits 3}]
    append text $worst
    set channel [open $file w]
    puts $channel $text
    close $channel
    puts $text
}

proc stage_save {stage {def 0}} {
    global build_dir
    write_db $build_dir/$stage.odb
    if {$def} { write_def $build_dir/$stage.def }
}
