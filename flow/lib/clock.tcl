# ==========================================================================
# clock.tcl  Clock arrival, capture skew and hold cell reports
# ==========================================================================

# Earliest and latest arrival of the rising clock edge at a pin
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no arrival at [get_full_name $pin] in $scene"
    }
    list $early $late
}

proc clock_area {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# Insertion and skew at every scene, the skew between each macro's read
# clock and its capture registers, and the area of the hold cells, which
# repair names hold followed by a number
proc clock_report {file macro_master capture} {
    set block [ord::get_db_block]
    set flops {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [string match *lgcp* [get_property $inst ref_name]]} continue
        # Unused spare flops have their clock tied low
        if {[string match spare_* [get_full_name $inst]] && ![llength [get_property $pin clocks]]} continue
        lappend flops $pin
    }
    set macros [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $macro_master"] { get_full_name $cell }]]

    set arrivals [dict create]
    set text ""
    append text [format "%-8s %-8s %10s %10s %10s %6s\n" scene sinks earliest latest spread count]
    foreach scene [lmap item [sta::scenes] { $item name }] {
        set early_flop {}
        set late_flop {}
        dict set arrivals $scene {}
        foreach pin $flops {
            lassign [clock_arrival $pin $scene] early late
            lappend early_flop $early
            lappend late_flop $late
            dict set arrivals $scene [get_full_name $pin] [list $early $late]
        }
        set early_macro {}
        set late_macro {}
        foreach macro $macros {
            foreach clock_pin {A_CLK B_CLK} {
                lassign [clock_arrival [get_pins $macro/$clock_pin] $scene] early late
                lappend early_macro $early
                lappend late_macro $late
                dict set arrivals $scene $macro/$clock_pin [list $early $late]
            }
        }
        foreach kind {flop macro all} {
            switch $kind {
                flop  { set earliest [tcl::mathfunc::min {*}$early_flop]; set latest [tcl::mathfunc::max {*}$late_flop]
                        set spread [expr {[tcl::mathfunc::max {*}$late_flop] - [tcl::mathfunc::min {*}$late_flop]}]
                        set count [llength $flops] }
                macro { set earliest [tcl::mathfunc::min {*}$early_macro]; set latest [tcl::mathfunc::max {*}$late_macro]
                        set spread [expr {[tcl::mathfunc::max {*}$late_macro] - [tcl::mathfunc::min {*}$late_macro]}]
                        set count [llength $late_macro] }
                all   { set lates [concat $late_flop $late_macro]
                        set earliest [tcl::mathfunc::min {*}$early_flop {*}$early_macro]
                        set latest [tcl::mathfunc::max {*}$lates]
                        set spread [expr {$latest - [tcl::mathfunc::min {*}$lates]}]
                        set count [llength $lates] }
            }
            append text [format "%-8s %-8s %10.3f %10.3f %10.3f %6d\n" $scene $kind $earliest $latest $spread $count]
        }
    }

    # Read capture: word bits 32m to 32m+31 come from macro m
    append text "\n"
    append text [format "%-8s %-36s %10s %10s %10s\n" scene macro read_clock capture_min capture_max]
    foreach scene [dict keys $arrivals] {
        foreach macro $macros {
            regexp {\[(\d+)\]} $macro -> index
            set read [lindex [dict get $arrivals $scene $macro/B_CLK] 1]
            set gaps {}
            dict for {pin times} [dict get $arrivals $scene] {
                if {[regexp "^[string map {. \\.} $capture]\\\[(\\d+)\\\]" $pin -> bit] && $bit / 32 == $index} {
                    lappend gaps [expr {[lindex $times 1] - $read}]
                }
            }
            if {![llength $gaps]} { error "clock: no capture registers for $macro" }
            append text [format "%-8s %-36s %10.3f %10.3f %10.3f\n" $scene $macro $read \
                [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
        }
    }

    # Cells added by hold repair
    set added 0.0
    set added_count 0
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [clock_area $inst]
        set total [expr {$total + $area}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            set added [expr {$added + $area}]
            incr added_count
        }
    }
    append text "\n"
    append text [format "hold_cells        %d\n" $added_count]
    append text [format "hold_area_um2     %.1f\n" $added]
    append text [format "cell_area_um2     %.1f\n" $total]
    append text [format "hold_area_pct     %.2f\n" [expr {100.0 * $added / $total}]]

    append text "\n"
    with_output_to_variable latency { report_clock_latency -digits 3 }
    with_output_to_variable setup_skew { report_clock_skew -digits 3 }
    with_output_to_variable hold_skew { report_clock_skew -hold -digits 3 }
    append text $latency $setup_skew $hold_skew

    set stream [open $file w]
    puts $stream $text
    close $stream
    puts $text
}
