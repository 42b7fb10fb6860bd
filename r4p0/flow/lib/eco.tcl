# ==========================================================================
# eco.tcl  Corner parasitics, figures and net tracking for ECOs
# ==========================================================================

# --------------------------------------------------------------------------
# Corner parasitics
# --------------------------------------------------------------------------

# Extraction runs at nominal. Slow takes maximum RC and fast minimum, as the
# spread of the kit's own maximum and minimum decks about the nominal one on
# the routed lane (capacitance and resistance factors).
set eco_rc_scale {slow {1.114 1.110} fast {0.881 0.890}}

# Writes a copy of the SPEF with its capacitance and resistance units scaled
proc eco_corner_spef {source target corner} {
    lassign [dict get $::eco_rc_scale $corner] cap_scale res_scale
    set stream [open $source]
    set text [read $stream]
    close $stream
    set header [string range $text 0 2000]
    if {![regsub -line {^\*C_UNIT 1 PF$} $header "*C_UNIT $cap_scale PF" header] ||
        ![regsub -line {^\*R_UNIT 1 OHM$} $header "*R_UNIT $res_scale OHM" header]} {
        error "eco: $source has no unit lines of 1 PF and 1 OHM to scale"
    }
    set stream [open $target w]
    puts -nonewline $stream $header
    puts -nonewline $stream [string range $text 2001 end]
    close $stream
}

# Each scene is named MODE_CORNER and reads its corner's copy
proc eco_read_parasitics {source folder} {
    file mkdir $folder
    set stem [file rootname [file tail $source]]
    foreach corner [dict keys $::eco_rc_scale] {
        eco_corner_spef $source $folder/${stem}_$corner.spef $corner
    }
    foreach scene $::scene_names {
        set corner [lindex [split $scene _] end]
        read_spef -corner $scene $folder/${stem}_$corner.spef
    }
}

# --------------------------------------------------------------------------
# Sign-off's extraction
# --------------------------------------------------------------------------

# The router's own extraction read the lane's worst path 0.10 ns worse than
# sign-off did on the same layout. The platform's RC settings overwrite the
# database's cut resistances with a tenth of the technology LEF's, and with
# those mended the router's extractor still keeps twice the coupling
# capacitors of OpenROAD's. Release 4.0 therefore times its routed stages on
# OpenROAD's extraction of the DEF with the kit's rules, nominal and with
# the capacitance scaled by 1.12 (slow) and 0.88 (fast), as sign-off does.
set eco_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_rc_cap    {slow 1.12 fast 0.88}

proc eco_signoff_parasitics {def lefs folder} {
    file mkdir $folder
    set stem [file rootname [file tail $def]]
    set nominal [file normalize $folder/${stem}_nom.spef]

    set script [file normalize $folder/${stem}_extract.tcl]
    set stream [open $script w]
    foreach lef $lefs { puts $stream [list read_lef [file normalize $lef]] }
    puts $stream [list read_def [file normalize $def]]
    puts $stream "define_process_corner -ext_model_index 0 X"
    puts $stream [list extract_parasitics -ext_model_file $::eco_rcx_rules]
    puts $stream [list write_spef $nominal]
    close $stream

    file delete -force $nominal
    if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $script > $folder/${stem}_extract.log 2>@1} message]} {
        error "eco: extraction of $def failed: $message"
    }
    if {![file exists $nominal]} { error "eco: extraction of $def wrote no $nominal" }

    set stream [open $nominal]
    set text [read $stream]
    close $stream
    set header [string range $text 0 2000]
    if {[string first "\n*C_UNIT 1 PF\n" $header] < 0} {
        error "eco: $nominal has no capacitance unit of 1 PF"
    }
    dict for {corner scale} $::eco_rc_cap {
        set stream [open $folder/${stem}_$corner.spef w]
        puts -nonewline $stream [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $header]
        puts -nonewline $stream [string range $text 2001 end]
        close $stream
    }
    foreach scene $::scene_names {
        set corner [lindex [split $scene _] end]
        read_spef -corner $scene $folder/${stem}_$corner.spef
    }
    return $nominal
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

proc eco_cell_area {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    list $cells $area
}

# Router markers in a report of drt::check_drc
proc eco_drc_count {file} {
    drt::check_drc -output_file $file
    set stream [open $file]
    set count [llength [regexp -all -inline -line {^\s*violation type} [read $stream]]]
    close $stream
    return $count
}

# Signal nets with two or more pins and no wire at all
proc eco_unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend found [$net getName] }
    }
    return $found
}

# Timing of every scene and the electrical limits, as a dict
proc eco_timing_figures {} {
    set figures [dict create]
    foreach scene $::scene_names {
        dict set figures $scene setup_wns [sta::worst_slack -max -scene $scene]
        dict set figures $scene setup_tns [sta::total_negative_slack -max -scene $scene]
        dict set figures $scene hold_wns  [sta::worst_slack -min -scene $scene]
        dict set figures $scene hold_tns  [sta::total_negative_slack -min -scene $scene]
    }
    dict set figures limits slew      [sta::max_slew_violation_count]
    dict set figures limits cap       [sta::max_capacitance_violation_count]
    dict set figures limits fanout    [sta::max_fanout_violation_count]
    lassign [eco_cell_area] cells area
    dict set figures size cells $cells
    dict set figures size area  $area
    return $figures
}

# Router markers, antennas, unrouted nets, opens and placement, as a dict
proc eco_route_figures {label} {
    global build_dir
    set figures [dict create]
    dict set figures drc      [eco_drc_count $build_dir/reports/5_3_eco_${label}_drc.rpt]
    dict set figures antennas [check_antennas -report_file $build_dir/reports/5_3_eco_${label}_antenna.rpt]
    set unrouted [eco_unrouted_nets]
    dict set figures unrouted [llength $unrouted]
    foreach name [lrange $unrouted 0 9] { puts "eco: $label unrouted net $name" }
    dict set figures opens    [wiring_faults]
    dict set figures placement [expr {[catch {check_placement -verbose} error] ? 1 : 0}]
    if {[dict get $figures placement]} { puts "eco: $label placement $error" }
    return $figures
}

proc eco_needs_repair {figures {hold_floor 0.0}} {
    foreach scene $::scene_names {
        if {[dict get $figures $scene setup_wns] < 0 || [dict get $figures $scene hold_wns] < $hold_floor} { return 1 }
    }
    expr {[tcl::mathop::+ {*}[dict values [dict get $figures limits]]] > 0}
}

proc eco_route_clean {figures} {
    expr {[tcl::mathop::+ {*}[dict values $figures]] == 0}
}

# Before and after, to the log and to reports/5_3_eco.rpt
proc eco_report {before after route_before route_after seconds outcome} {
    global build_dir
    set text ""
    append text [format "%-22s %12s %12s\n" figure before after]
    foreach scene $::scene_names {
        foreach {key name} {setup_wns "setup WNS" setup_tns "setup TNS" hold_wns "hold WNS" hold_tns "hold TNS"} {
            append text [format "%-22s %12.3f %12.3f\n" "$scene $name" \
                [dict get $before $scene $key] [dict get $after $scene $key]]
        }
    }
    foreach key {slew cap fanout} {
        append text [format "%-22s %12d %12d\n" "$key violations" \
            [dict get $before limits $key] [dict get $after limits $key]]
    }
    append text [format "%-22s %12d %12d\n" cells [dict get $before size cells] [dict get $after size cells]]
    append text [format "%-22s %12.1f %12.1f\n" "cell area um2" [dict get $before size area] [dict get $after size area]]
    foreach key {drc antennas unrouted opens placement} {
        append text [format "%-22s %12d %12d\n" "$key faults" [dict get $route_before $key] [dict get $route_after $key]]
    }
    append text [format "%-22s %12d\n" "runtime s" $seconds]
    append text "outcome: $outcome\n"
    file mkdir $build_dir/reports
    set stream [open $build_dir/reports/5_3_eco.rpt w]
    puts $stream $text
    close $stream
    puts $text
}

# --------------------------------------------------------------------------
# Net tracking
# --------------------------------------------------------------------------

# Master, place and orientation of every instance, and the pins of every
# net, before an edit
proc eco_snapshot {} {
    set cells [dict create]
    set nets  [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [eco_net_pins $net]
    }
    list $cells $nets
}

proc eco_net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc eco_cell_changed {snapshot inst} {
    set cells [lindex $snapshot 0]
    set name [$inst getName]
    if {![dict exists $cells $name]} { return 1 }
    expr {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}
}

# Nets that are new, whose pins changed, or that reach a cell that was
# added, resized or moved
proc eco_touched_nets {snapshot} {
    set nets [lindex $snapshot 1]
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
            lappend touched $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[eco_cell_changed $snapshot [$iterm getInst]]} {
                lappend touched $net
                break
            }
        }
    }
    return $touched
}

# Unchanged cells are locked, so that legalization moves only the new and
# resized ones. The list of locked cells is returned for eco_unlock.
proc eco_lock {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [eco_cell_changed $snapshot $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
