# ==========================================================================
# targets.tcl  Core clock arrival at every flop and macro
# ==========================================================================

# Sourced by the flat timing session in functional mode. Writes one row a
# sink with the rising arrival, early and late, with the 5% derates of the
# constraints and again without them.

set sinks {}
# The ring domain's registers are listed with the core clock's too, so each
# sink is kept by the clocks that reach it.
foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} continue
    dict set sinks [get_full_name $pin] [list $pin flop]
}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
    foreach name {A_CLK B_CLK} {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
        dict set sinks [get_full_name $pin] [list $pin macro]
    }
}

proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+10 end] %f:%f early late] != 2} {
        error "targets: no core clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

set derated {}
dict for {name sink} $sinks {
    dict set derated $name [rise_arrival [lindex $sink 0]]
}

# Without derates
unset_timing_derate
set table [open $out_dir/arrivals_$corner.tsv w]
puts $table "pin\tkind\tearly_derated\tlate_derated\tearly\tlate"
dict for {name sink} $sinks {
    lassign [dict get $derated $name] early_derated late_derated
    lassign [rise_arrival [lindex $sink 0]] early late
    puts $table [join [list $name [lindex $sink 1] $early_derated $late_derated $early $late] "\t"]
}
close $table
