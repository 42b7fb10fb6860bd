# ==========================================================================
# model_check.tcl  Port timing of the top netlist or its model
# ==========================================================================

source flow/handoff/corners.tcl
set side    $::env(HANDOFF_SIDE)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set root    $::env(HANDOFF_ROOT)
set result  $::env(HANDOFF_RESULT)
set views   $root/kiewa_dpt
set rc      [dict get $corner_rc $corner]

foreach library [corner_libraries $corner kiewa_dpt $root/dpt_lane] { read_liberty $library }

# --------------------------------------------------------------------------
# Netlist or wrapper
# --------------------------------------------------------------------------

set sdc $views/kiewa_dpt.$mode.$corner.sdc
if {$side eq "netlist"} {
    read_verilog $views/kiewa_dpt.v
    link_design kiewa_dpt
    read_sdc $sdc
    read_spef $views/kiewa_dpt_$rc.spef
} else {
    set model $::env(HANDOFF_MODEL)
    read_liberty $model

    # The wrapper takes its ports from the netlist's header, so a port that
    # the model lacks stops the link.
    set stream [open $views/kiewa_dpt.v]
    set header {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend header [list $direction [string trim $range] $name]
        }
        if {[llength $header] && ![regexp {^\s*(input|output)\s} $line]} break
    }
    close $stream
    set names [lmap port $header { lindex $port 2 }]
    set wrapper $::env(HANDOFF_SCRATCH)/model_wrapper.$mode.$corner.v
    set stream [open $wrapper w]
    puts $stream "module kiewa_dpt_wrapper ([join $names {, }]);"
    foreach port $header { puts $stream "  [lindex $port 0] [lindex $port 1] [lindex $port 2];" }
    puts $stream "  kiewa_dpt u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design kiewa_dpt_wrapper

    # The ring domain's generated clock moves from the clock mux, which the
    # model hides, to the model's ring clock pin. In shift mode the model
    # has no ring clock of its own, so the line is dropped and ring_shift
    # becomes clk.
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    regsub -all {\\\n\s*} $text { } text
    set text [string map [list {[get_pins u_ring_clock.u_mux/X]} {[get_pins u_block/ring_clk]}] $text]
    if {$mode eq "shift"} {
        set text [join [lsearch -all -inline -not -regexp [split $text \n] {ring_mux|ring_shift}] \n]
    }
    set model_sdc $::env(HANDOFF_SCRATCH)/model_wrapper.$mode.$corner.sdc
    set stream [open $model_sdc w]
    puts $stream $text
    close $stream
    read_sdc $model_sdc
}

# --------------------------------------------------------------------------
# Port figures
# --------------------------------------------------------------------------

# Every figure counts from the launching clock edge at its source. Inputs
# give the latest arrival that meets setup and the earliest change that
# meets hold, outputs their latest and earliest arrival.
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set rows {}

# In shift mode the ring domain runs on clk through the clock mux, which the
# model hides, so its generated clock counts as clk.
set clock_aliases {ring_shift clk}
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    set object [get_ports $port]
    set direction [get_property $object direction]
    set found 0
    foreach side_name {max min} {
        if {$direction eq "input"} {
            set path_ends [find_timing_paths -from $object -path_delay $side_name -group_path_count 1000 \
                -endpoint_path_count 2 -sort_by_slack]
        } else {
            set path_ends [find_timing_paths -to $object -path_delay $side_name -group_path_count 1000 \
                -endpoint_path_count 2 -sort_by_slack]
        }
        # Each path end is read out before any other query, which can free it
        set readings {}
        foreach path_end $path_ends {
            if {[$path_end is_unconstrained]} continue
            set path [$path_end path]
            set start [$path start_path]
            set clock [$path_end target_clk]
            lappend readings [list [get_full_name [$start pin]] [expr {[$start arrival] * 1e9}] \
                [expr {[$path arrival] * 1e9}] [expr {[$path_end slack] * 1e9}] \
                [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}] \
                [expr {[$path_end is_path_delay] ? "bound" : "check"}] [get_full_name [$path pin]]]
        }

        set worst [dict create]
        foreach reading $readings {
            lassign $reading start_pin start_arrival arrival slack clock_name kind end_pin
            if {[get_ports -quiet $start_pin] ne "" && $direction eq "output"} { set clock_name port:$start_pin }
            set clock_name [string map $clock_aliases $clock_name]
            set key $clock_name/$kind
            if {[dict exists $worst $key] && [dict get $worst $key slack] <= $slack} continue
            if {$direction eq "input"} {
                set figure [expr {$side_name eq "max" ? $start_arrival + $slack : $start_arrival - $slack}]
            } else {
                set figure $arrival
            }
            dict set worst $key [dict create slack $slack figure $figure end $end_pin]
        }
        dict for {key values} $worst {
            lassign [split $key /] clock_name kind
            lappend rows [list $port $direction $side_name $clock_name $kind \
                [format %.4f [dict get $values slack]] [format %.4f [dict get $values figure]] \
                [dict get $values end]]
            set found 1
        }
    }
    if {!$found} { lappend rows [list $port $direction none none none 0 0 none] }
}

set stream [open $result w]
puts $stream [join [list kiewa_dpt $side $mode $corner [llength $rows] [join $clocks ,]] \t]
foreach row $rows { puts $stream [join $row \t] }
close $stream
puts "model_check: $side $mode $corner [llength $rows] figures"
