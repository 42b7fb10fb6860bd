# ==========================================================================
# path_classes.tcl  Worst paths of each class at one level
# ==========================================================================

set level    $::env(PATHS_LEVEL)
set step     $::env(PATHS_STEP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lane_dir $::env(PATHS_LANE_DIR)
if {$step ni {extract time}} { error "paths: unknown step $step" }

# ==========================================================================
# Layout
# ==========================================================================

set inputs [list $::env(PATHS_DEF)]
if {$level eq "kiewa_dpt"} { lappend inputs $lane_dir/dpt_lane.lef }
# Release 4.0 is signed off on the kit's own cell Liberty
if {$step eq "time"} {
    set corner $::env(PATHS_CORNER)
    set libraries [dict create \
        slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $lane_dir/dpt_lane_slow.lib] \
        fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                   $lane_dir/dpt_lane_fast.lib]]
    set libraries [dict get $libraries $corner]
    if {$level eq "dpt_lane"} { set libraries [lrange $libraries 0 1] }
    lappend inputs {*}$libraries $::env(PATHS_SPEF)
}
foreach file $inputs {
    if {![file readable $file]} { error "paths: missing $file" }
}

if {$step eq "time"} {
    foreach library $libraries { read_liberty $library }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
if {$level eq "kiewa_dpt"} { read_lef $lane_dir/dpt_lane.lef }
read_def $::env(PATHS_DEF)

# ==========================================================================
# Extraction
# ==========================================================================

# The extraction deck and the cut resistances are those of the sign-off
# command, so that both read the same nominal parasitics. The corner
# factors are applied to the written SPEF afterwards.
if {$step eq "extract"} {
    set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    dict for {layer ohms} $cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $::env(PATHS_SPEF)
    exit 0
}

# ==========================================================================
# Constraints
# ==========================================================================

set mode $::env(PATHS_MODE)

# The port budgets count from the mean clock arrival, which needs the
# parasitics, and the loads set by the SDC need them read again.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Analysis settings of the sign-off timer
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ==========================================================================
# Pin sets
# ==========================================================================

# Macros are the kit memories at both levels and the four lanes at the
# top, which sign-off times by their Liberty views.
set memories {}
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] { dict set memories [get_full_name $cell] 1 }
set lanes {}
foreach cell [get_cells -quiet -filter "ref_name == dpt_lane" *] { dict set lanes [get_full_name $cell] 1 }

proc instance_of {pin} {
    set name [get_full_name $pin]
    string range $name 0 [string last / $name]-1
}

# Each register belongs to the domain of the clocks that reach it after
# case analysis. In shift the ring registers are clocked from clk through
# the mux (ring_shift), so both sides form one domain there.
set domain_names [dict create clk core ring_shift core ring_clk ring ring_core ring]
set domain_of [dict create]
foreach pin [all_registers -clock_pins] {
    set found {}
    foreach clock [get_property $pin clocks] {
        set clock_name [get_name $clock]
        if {![dict exists $domain_names $clock_name]} { error "paths: clock $clock_name has no domain" }
        lappend found [dict get $domain_names $clock_name]
    }
    set found [lsort -unique $found]
    if {[llength $found] > 1} { error "paths: [get_full_name $pin] is clocked from both domains" }
    if {[llength $found]} { dict set domain_of [instance_of $pin] $found }
}

# Pins by kind (clock or data, data including asynchronous pins), owner
# (register, memory or lane) and domain
set pins [dict create]
foreach kind {clock data async} {
    foreach pin [all_registers -${kind}_pins] {
        set instance [instance_of $pin]
        if {![dict exists $domain_of $instance]} continue
        if {[dict exists $memories $instance]} {
            set owner memory
        } elseif {[dict exists $lanes $instance]} {
            set owner lane
        } else {
            set owner register
        }
        set kind_name [expr {$kind eq "clock" ? "clock" : "data"}]
        dict lappend pins [dict get $domain_of $instance],$kind_name,$owner $pin
        dict lappend pins all,$kind_name,$owner $pin
    }
}

proc pins {domain kind owner} {
    if {![dict exists $::pins $domain,$kind,$owner]} { return {} }
    dict get $::pins $domain,$kind,$owner
}
set domains [lsort -unique [dict values $domain_of]]

set ports_in  [all_inputs -no_clocks]
set ports_out [all_outputs]

# ==========================================================================
# Classes
# ==========================================================================

# Each class is a list of searches, each a pair of -from and -to sets.
# The sets do not overlap, so every path falls in one class at most.
set registers_clock [pins all clock register]
set registers_data  [pins all data register]
set memory_clock    [pins all clock memory]
set memory_data     [pins all data memory]
set lane_clock      [pins all clock lane]
set lane_data       [pins all data lane]
set launch_all      [concat $registers_clock $memory_clock $lane_clock]
set to_inputs       [concat $registers_data $memory_data $lane_data $ports_out]

set classes [dict create]
foreach domain $domains {
    dict lappend classes reg_to_reg [list [pins $domain clock register] [pins $domain data register]]
}
dict set classes memory_read  [list [list $memory_clock $registers_data]]
dict set classes memory_write [list [list $registers_clock $memory_data]]
if {$level eq "dpt_lane"} {
    dict set classes lane_input  [list [list $ports_in [concat $registers_data $memory_data]]]
    dict set classes lane_output [list [list [concat $registers_clock $memory_clock] $ports_out]]
} else {
    dict set classes lane_input  [list [list [concat $registers_clock $memory_clock $lane_clock] $lane_data]]
    dict set classes lane_output [list [list $lane_clock [concat $registers_data $memory_data]]]
    dict set classes top_input   [list [list $ports_in $to_inputs]]
    dict set classes top_output  [list [list $launch_all $ports_out]]
    set crossings {}
    if {"ring" in $domains} {
        lappend crossings [list [pins core clock register] [pins ring data register]]
        lappend crossings [list [pins ring clock register] [pins core data register]]
    }
    dict set classes crossing $crossings
}

# Top ports by group, to show the functional ports apart from the test
# ports that hold the worst top input and output
set groups [dict create]
set grouped [dict create]
if {$level eq "kiewa_dpt"} {
    foreach {group patterns} {
        top_input.rf         {rf_valid rf_first rf_data[*]}
        top_input.out_ready  {out_ready}
        top_input.ring       {ring_in_valid ring_in_data[*]}
        top_input.scan       {scan_in[*] scan_en scan_mode}
        top_input.reset      {rst_n ring_rst_n}
        top_output.out       {out_valid out_first out_data[*]}
        top_output.rf_ready  {rf_ready}
        top_output.ring      {ring_out_valid ring_out_data[*]}
        top_output.scan      {scan_out[*]}
    } {
        set ports [get_ports $patterns]
        if {[string match top_input.* $group]} {
            dict set groups $group [list [list $ports $to_inputs]]
        } else {
            dict set groups $group [list [list $launch_all $ports]]
        }
        foreach port $ports { dict set grouped [get_full_name $port] 1 }
    }

    # ring_clk is no clock in shift, where the mux selects clk, and is
    # left out of the groups there.
    foreach port [concat $ports_in $ports_out] {
        set name [get_full_name $port]
        if {$name eq "ring_clk" || [dict exists $grouped $name]} continue
        error "paths: port $name is in no group"
    }
}

# Classes that have no path by design, with the reason printed in place
# of a slack. Any other class without a path fails the run.
set expected_empty [dict create \
    kiewa_dpt,func,crossing,hold          "hold false path on both handshakes" \
    kiewa_dpt,shift,crossing,setup        "one domain, ring shifts from clk" \
    kiewa_dpt,shift,crossing,hold         "one domain, ring shifts from clk" \
    kiewa_dpt,func,top_input.reset,hold   "hold false path from the resets" \
    kiewa_dpt,shift,top_input.reset,hold  "hold false path from the resets"]

# ==========================================================================
# Search
# ==========================================================================

# A search frees the path ends of the one before it, so each worst path
# is kept as values at once.
proc worst {searches check} {
    set best {}
    foreach search $searches {
        lassign $search from to
        if {![llength $from] || ![llength $to]} continue
        foreach path_end [find_timing_paths -from $from -to $to -path_delay $check \
                              -group_path_count 1 -endpoint_path_count 1] {
            if {[$path_end is_unconstrained]} continue
            set slack [expr {[$path_end slack] * 1e9}]
            if {$best ne "" && $slack >= [lindex $best 0]} continue
            set best [list $slack [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [$path_end pin]] [$path_end check_role]]
        }
    }
    return $best
}

set out [open $::env(PATHS_OUT).tmp w]
set failures {}
set class_worst [dict create max 1e9 min 1e9]
foreach class [concat [dict keys $classes] [dict keys $groups]] {
    foreach check {max min} {
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        set key $level,$mode,$class,$name
        set path [worst [dict get [dict merge $classes $groups] $class] $check]
        if {$path eq ""} {
            if {[dict exists $expected_empty $key]} {
                puts $out [join [list $level $mode $corner $class $name none - - [dict get $expected_empty $key]] \t]
            } else {
                lappend failures "$class $name matches no path"
            }
            continue
        }
        if {[dict exists $expected_empty $key]} { lappend failures "$class $name has paths but is listed as empty" }
        lassign $path slack start end role
        if {[dict exists $classes $class]} {
            dict set class_worst $check [expr {min([dict get $class_worst $check], $slack)}]
        }
        puts $out [join [list $level $mode $corner $class $name [format %.4f $slack] $start $end $role] \t]
    }
}

# ==========================================================================
# Whole level
# ==========================================================================

# The classes must hold the worst path of the level, or a path has been
# left out of all of them.
foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set overall [sta::worst_slack -$check]
    puts $out [join [list $level $mode $corner all $name [format %.4f $overall] - - -] \t]
    if {abs($overall - [dict get $class_worst $check]) > 0.0005} {
        lappend failures [format "worst %s %.4f ns lies outside every class (classes %.4f ns)" \
            $name $overall [dict get $class_worst $check]]
    }
}
close $out

if {[llength $failures]} {
    puts "paths: $level $mode $corner FAIL [join $failures {, }]"
    exit 1
}
file rename -force $::env(PATHS_OUT).tmp $::env(PATHS_OUT)
puts "paths: $level $mode $corner done"
