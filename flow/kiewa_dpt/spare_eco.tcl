# ==========================================================================
# spare_eco.tcl  Metal-only logic ECO of the routed top on spare cells
# ==========================================================================

source flow/kiewa_dpt/setup.tcl
set stage_input $::env(SPARE_ECO_START)
set patch_file  $::env(SPARE_ECO_PATCH)
file mkdir $build_dir/reports
source flow/lib/eco.tcl
source flow/lib/scan.tcl
source $::env(ECO_HOOKS)
set started [clock seconds]
source flow/lib/open.tcl
source flow/kiewa_dpt/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
routing_adjustments

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fanout_limit 8
set chain_limit  $scan_length

# --------------------------------------------------------------------------
# Start
# --------------------------------------------------------------------------

eco_read_parasitics [file rootname $stage_input].spef $build_dir/spare_eco
set before [eco_timing_figures]
set route_before [eco_route_figures before]

source $patch_file
set snapshot [eco_snapshot]

# --------------------------------------------------------------------------
# Spare cells by query
# --------------------------------------------------------------------------

# A spare is free while all its inputs sit on its cluster's tie-low nets
# and its output drives nothing
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} { return 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)_\d+$} [$inst getName] -> cluster kind]} continue
    if {[string match tie* $kind] || ![spare_is_free $inst]} continue
    dict lappend free [[$inst getMaster] getName] $inst
}
dict for {master insts} $free { puts "spare_eco: [llength $insts] free $master" }

# --------------------------------------------------------------------------
# Positions of the new logic
# --------------------------------------------------------------------------

# Each new gate and flop sits at the mean of what it connects to. Inputs
# that a buffered tree carries everywhere (reset, clock) do not pull.
set objects [dict create]
foreach gate $eco_gates {
    lassign $gate name master pin inputs
    dict set objects gate:$name [dict create master $master inputs $inputs output $pin]
}
foreach register $eco_registers {
    lassign $register name kind instance data reset clock
    if {$kind eq "new"} {
        dict set objects register:$name [dict create master sg13g2_sdfrbp_1 \
            inputs [list D $data RESET_B $reset CLK $clock] output Q]
    }
}

proc anchor_of {reference} {
    lassign $reference kind value
    switch $kind {
        nets {
            if {[llength $value] > 8} { return {} }
            set net [[ord::get_db_block] findNet [lindex $value 0]]
            set driver [scan_driver $net]
            if {$driver ne "NULL"} { return [list fixed [center [$driver getInst]]] }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                return [list fixed [list [$box xMin] [$box yMin]]]
            }
            return {}
        }
        gate              { return [list object gate:$value] }
        register          { return [list object register:$value] }
        register_inverted { return [list object register:$value] }
        default           { return {} }
    }
}

# Links between objects and fixed points, both ways
set links [dict create]
dict for {name object} $objects {
    dict for {pin reference} [dict get $object inputs] {
        set anchor [anchor_of $reference]
        if {![llength $anchor]} continue
        dict lappend links $name $anchor
        if {[lindex $anchor 0] eq "object"} { dict lappend links [lindex $anchor 1] [list object $name] }
    }
}
foreach register $eco_registers {
    lassign $register name kind instance data
    set anchor [anchor_of $data]
    if {$kind eq "changed" && [lindex $anchor 0] eq "object"} {
        set inst [$block findInst $instance]
        dict lappend links [lindex $anchor 1] [list fixed [center $inst]]
    }
}

set position [dict create]
set die [$block getDieArea]
dict for {name object} $objects {
    dict set position $name [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
for {set round 0} {$round < 100} {incr round} {
    dict for {name object} $objects {
        if {![dict exists $links $name]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach link [dict get $links $name] {
            lassign $link kind value
            set point [expr {$kind eq "fixed" ? $value : [dict get $position $value]}]
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        dict set position $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
}

# --------------------------------------------------------------------------
# Spare for each object
# --------------------------------------------------------------------------

# Objects with the most fixed links choose first, each the nearest free
# spare of its function
proc fixed_links {name} {
    if {![dict exists $::links $name]} { return 0 }
    llength [lsearch -all -index 0 [dict get $::links $name] fixed]
}
set order [lsort -command {apply {{a b} { expr {[fixed_links $b] - [fixed_links $a]} }}} [dict keys $objects]]
set chosen [dict create]
foreach name $order {
    set master [dict get $objects $name master]
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        error "spare_eco: no free $master left for $name"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master] {
        set gap [distance [center $inst] [dict get $position $name]]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    dict set chosen $name $best
    $best setDoNotTouch 0
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set position $name [center $best]
}

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------

proc object_net {name pin} {
    set inst [dict get $::chosen $name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc nearest_pin_distance {net point} {
    set best -1
    foreach iterm [$net getITerms] {
        set gap [distance [center [$iterm getInst]] $point]
        if {$best < 0 || $gap < $best} { set best $gap }
    }
    return $best
}

# Buffer and delay stages between a net and the gate that makes its signal
proc buffer_depth {net} {
    set depth 0
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { return $depth }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return $depth }
        incr depth
        set net [[$cell findITerm A] getNet]
    }
}

# Of the routed nets that carry a signal, the one with room for one more
# load that lies deepest behind buffers and delay cells, then the nearest.
# The copies behind hold repair's delay cells keep the start's hold fixes
# on the new paths. For a clock, only leaf nets, whose loads are all clock
# pins, and the nearest of them.
proc choose_net {names point {leaf 0}} {
    set best "NULL"
    set best_distance -1
    set best_depth -1
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [sink_count $net] >= $::fanout_limit} continue
        if {$leaf} {
            set clock_only 1
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK clk}} { set clock_only 0 }
            }
            if {!$clock_only || [sink_count $net] == 0} continue
        }
        set gap [nearest_pin_distance $net $point]
        set depth [expr {$leaf ? 0 : [buffer_depth $net]}]
        if {$depth > $best_depth || ($depth == $best_depth && $gap < $best_distance)} {
            set best $net
            set best_distance $gap
            set best_depth $depth
        }
    }
    if {$best eq "NULL"} { error "spare_eco: no net of [lrange $names 0 3] has room near $point" }
    return $best
}

# The cluster's tie-high cell, given a net on first use
proc high_net {inst} {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    set tie [[ord::get_db_block] findInst ${cluster}_tiehi_0]
    if {$tie eq "NULL"} { error "spare_eco: $cluster has no tie-high cell" }
    set iterm [$tie findITerm L_HI]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] ${cluster}_high]
        $tie setDoNotTouch 0
        $iterm connect $net
        $tie setDoNotTouch 1
    }
    return $net
}

proc reference_net {reference inst {leaf 0}} {
    lassign $reference kind value
    switch $kind {
        nets              { return [choose_net $value [center $inst] $leaf] }
        gate              { return [object_net gate:$value [dict get $::objects gate:$value output]] }
        register          { return [object_net register:$value Q] }
        register_inverted { return [object_net register:$value Q_N] }
        constant {
            if {$value} { return [high_net $inst] }
            error "spare_eco: a constant 0 input is not expected"
        }
    }
    error "spare_eco: unknown reference $reference"
}

# A spare's tie net carries dont_touch, which is lifted for the move only
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# Gates and new flops
set mapping {}
dict for {name object} $objects {
    set inst [dict get $chosen $name]
    dict for {pin reference} [dict get $object inputs] {
        set leaf [expr {$pin eq "CLK"}]
        move_pin $inst $pin [reference_net $reference $inst $leaf]
    }
    object_net $name [dict get $object output]
    lappend mapping [list $name [dict get $object master] [$inst getName]]
}

# Changed registers take their new next state
foreach register $eco_registers {
    lassign $register name kind instance data
    if {$kind ne "changed"} continue
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "spare_eco: no register $instance" }
    move_pin $inst D [reference_net $data $inst]
    puts "spare_eco: $name takes its next state from [[[$inst findITerm D] getNet] getName]"
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains by tracing scan data from each scan input port, through buffers
# and the delay cells that hold repair put on the scan paths. Each step
# gives the flop that it reaches and the pin where the path to it leaves
# the functional nets, so that a chain is cut only where the wire carries
# scan data alone.
proc scan_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) &&
            [[$inst findITerm X] getNet] ne "NULL" && [scan_only [[$inst findITerm X] getNet]]} continue
        return 0
    }
    expr {[llength [$net getBTerms]] == 0}
}

proc chain_steps {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && ![string match spare_* [$inst getName]]} {
            lappend found [list $iterm $inst]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set after [$output getNet]
            foreach step [chain_steps $after] {
                lassign $step entry flop
                if {[scan_only $after]} { set entry $iterm }
                lappend found [list $entry $flop]
            }
        }
    }
    return $found
}

set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || $chain < 32} continue
    set net [$bterm getNet]
    set length 0
    while {$net ne "NULL"} {
        set steps [chain_steps $net]
        if {[llength $steps] != 1} break
        set flop [lindex $steps 0 1]
        incr length
        dict set chain_of [$flop getName] $chain
        set net [[$flop findITerm Q] getNet]
    }
    dict set chain_length $chain $length
}
puts "spare_eco: chain lengths $chain_length"

# Each used spare flop goes on a chain after its nearest chain flop of the
# right clock, and takes the scan enable of the nearest flop with room on
# its enable net. A core flop joins core flops, whose hold uncertainty is
# small. A ring flop joins two core flops, so that in functional mode both
# of its scan links are crossings, which keep no hold check, since a direct
# link inside the ring domain would miss its 0.60 ns hold uncertainty. In
# shift mode every flop is on the core clock.
proc clock_root {net} {
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { return [$net getName] }
        set cell [$driver getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]] && ![string match sg13g2_inv_* [[$cell getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$cell findITerm A] getNet]
    }
}

# The ring domain's tree starts at the clock mux, the core's at the clock
# port, each found from a register of the domain
set ring_reference {u_ring_node.in_sync$_DFFE_PN0P_}
set core_reference {u_input_split.framing_error$_DFFE_PN0P_}
foreach reference [list $ring_reference $core_reference] {
    if {[$block findInst $reference] eq "NULL"} { error "spare_eco: no register $reference" }
}
set ring_root [clock_root [[[$block findInst $ring_reference] findITerm CLK] getNet]]

set chain_moves {}
foreach register $eco_registers {
    lassign $register name kind
    if {$kind ne "new"} continue
    set spare [dict get $chosen register:$name]
    set root [clock_root [[$spare findITerm CLK] getNet]]
    if {$root eq $ring_root} { set root [clock_root [[[$block findInst $core_reference] findITerm CLK] getNet]] }
    set best "NULL"
    set best_distance -1
    foreach inst [$block getInsts] {
        set flop_name [$inst getName]
        if {![dict exists $chain_of $flop_name]} continue
        if {[dict get $chain_length [dict get $chain_of $flop_name]] >= $chain_limit} continue
        if {[llength [chain_steps [[$inst findITerm Q] getNet]]] != 1} continue
        set gap [distance [center $inst] [center $spare]]
        if {$best_distance >= 0 && $gap >= $best_distance} continue
        if {[clock_root [[$inst findITerm CLK] getNet]] ne $root} continue
        set next [lindex [chain_steps [[$inst findITerm Q] getNet]] 0 1]
        if {[clock_root [[$next findITerm CLK] getNet]] ne $root} continue
        set best $inst
        set best_distance $gap
    }
    if {$best eq "NULL"} {
        set roots [dict create]
        dict for {flop_name chain} $chain_of {
            set inst [$block findInst $flop_name]
            if {$inst ne "NULL"} { dict incr roots "$chain [clock_root [[$inst findITerm CLK] getNet]]" }
        }
        error "spare_eco: no chain flop on the clock of $name ($root); chains and roots: $roots"
    }
    set chain [dict get $chain_of [$best getName]]
    set link [[$best findITerm Q] getNet]
    lassign [lindex [chain_steps $link] 0] entry successor
    move_pin $spare SCD $link
    move_pin [$entry getInst] [[$entry getMTerm] getName] [object_net register:$name Q]
    dict incr chain_length $chain
    dict set chain_of [$spare getName] $chain

    # scan enable of the nearest flop whose enable net has room
    set enables {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1" || [string match spare_* [$inst getName]]} continue
        if {[distance [center $inst] [center $spare]] > 200000} continue
        lappend enables [[[$inst findITerm SCE] getNet] getName]
    }
    move_pin $spare SCE [choose_net [lsort -unique $enables] [center $spare]]
    lappend chain_moves [list $name [$spare getName] $chain [$best getName] $successor]
    puts "spare_eco: $name on chain $chain after [$best getName], [expr {$best_distance / $units}] um away"
}

# --------------------------------------------------------------------------
# Reroute
# --------------------------------------------------------------------------

# Every signal net outside the list gets dont_touch for one detailed route,
# so that only the changed nets are routed. Without it the router rewires
# the two lane scan outputs that hold Metal1 rings, and one of them then
# runs beside another lane's scan output.
proc hold_other_nets {touched} {
    set names [lsort [lmap net $touched { $net getName }]]
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        if {[lsearch -exact -sorted $names [$net getName]] >= 0} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

global_route -start_incremental
set touched [eco_touched_nets $snapshot]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "spare_eco: [llength $touched] nets rerouted"
global_route -end_incremental
set held_nets [hold_other_nets $touched]
detailed_route -output_drc $build_dir/reports/5_5_spare_eco_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -droute_end_iter $route_iterations -verbose 1
foreach net $held_nets { $net setDoNotTouch 0 }

# --------------------------------------------------------------------------
# Hold on the new paths
# --------------------------------------------------------------------------

# The new gates have no delay cells of their own, and ring-domain paths
# must cover a hold uncertainty of 0.60 ns. A D pin that the ECO drives and
# that misses hold at either corner gets free spare gates in front of it,
# each wired as a buffer (xor2 with its second input low, mux2 with its
# select low, or buf_4), nearest first, about one stage for every 60 ps
# missed. The round repeats on the routed parasitics.
set delay_masters {sg13g2_xor2_1 sg13g2_mux2_2 sg13g2_buf_4}
set delay_inputs  {sg13g2_xor2_1 A sg13g2_mux2_2 A0 sg13g2_buf_4 A}
set stage_ps      60.0
set hold_target   0.05

proc eco_endpoints {} {
    set pins {}
    foreach entry $::mapping {
        lassign $entry name master spare_name
        if {[string match register:* $name]} { lappend pins $spare_name/D $spare_name/SCD }
    }
    foreach register $::eco_registers {
        lassign $register name kind instance
        if {$kind eq "changed"} { lappend pins $instance/D }
    }
    return $pins
}

proc hold_slack {pin} {
    set worst 1e9
    foreach scene $::scene_names {
        set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $scene] 0]
        if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}

proc insert_delay {pin_name stages} {
    lassign [split $pin_name /] inst_name pin
    set block [ord::get_db_block]
    set sink [$block findInst $inst_name]
    set net [[$sink findITerm $pin] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set best "NULL"
        set best_distance -1
        foreach master $::delay_masters {
            if {![dict exists $::free $master]} continue
            foreach inst [dict get $::free $master] {
                set gap [distance [center $inst] [center $sink]]
                if {$best_distance < 0 || $gap < $best_distance} {
                    set best $inst
                    set best_distance $gap
                }
            }
        }
        if {$best eq "NULL"} { error "spare_eco: no free spare left to delay $pin_name" }
        set master [[$best getMaster] getName]
        dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
        $best setDoNotTouch 0
        move_pin $best [dict get $::delay_inputs $master] $net
        set net [odb::dbNet_create $block "eco_[$best getName]_X"]
        [$best findITerm X] connect $net
        lappend ::mapping [list delay:$pin_name $master [$best getName]]
    }
    move_pin $sink $pin $net
    puts "spare_eco: $stages delay stages in front of $pin_name"
}

set hold_rounds 0
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/spare_eco/round.spef
    eco_read_parasitics $build_dir/spare_eco/round.spef $build_dir/spare_eco
    set misses {}
    foreach pin [eco_endpoints] {
        set slack [hold_slack $pin]
        puts [format "spare_eco: round %d hold %7.3f ns at %s" $round $slack $pin]
        if {$slack < $hold_target} { lappend misses $pin $slack }
    }
    if {![llength $misses]} break
    incr hold_rounds
    set round_snapshot [eco_snapshot]
    global_route -start_incremental
    foreach {pin slack} $misses {
        insert_delay $pin [expr {int(ceil(($hold_target - $slack) * 1000.0 / $stage_ps))}]
    }
    set again [eco_touched_nets $round_snapshot]
    foreach net $again {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "spare_eco: [llength $again] nets rerouted in hold round $round"
    global_route -end_incremental
    set held_nets [hold_other_nets $again]
    detailed_route -output_drc $build_dir/reports/5_5_spare_eco_drc.rpt \
        -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -droute_end_iter $route_iterations -verbose 1
    foreach net $held_nets { $net setDoNotTouch 0 }
    set touched [lsort -unique [concat $touched $again]]
}

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

set route_after [eco_route_figures after]
if {![eco_route_clean $route_after]} {
    error "spare_eco: the patched database is not clean: $route_after"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
eco_read_parasitics $build_dir/final.spef $build_dir/spare_eco
set after [eco_timing_figures]

set outcome "[llength $mapping] spare cells used, $hold_rounds hold rounds, no cell added, removed or moved, [llength $touched] nets rerouted"
if {[eco_needs_repair $after]} { append outcome ", still failing timing or limits" }
eco_report $before $after $route_before $route_after [expr {[clock seconds] - $started}] $outcome
file rename -force $build_dir/reports/5_3_eco.rpt $build_dir/reports/5_5_spare_eco.rpt

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

# Mapping with each spare's distance to its loads and the slack of its
# paths at the slow corner in functional mode
set stream [open $build_dir/reports/5_5_spare_eco_mapping.txt w]
puts $stream [format "%-40s %-16s %-22s %10s %10s %10s" object function spare "load um" "setup ns" "hold ns"]
foreach entry $mapping {
    lassign $entry name master spare_name
    set inst [$block findInst $spare_name]
    set output [expr {[string match register:* $name] ? "Q" : ([string match delay:* $name] ? "X" : [dict get $objects $name output])}]
    set net [[$inst findITerm $output] getNet]
    set far 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set far [expr {max($far, [distance [center [$iterm getInst]] [center $inst]])}]
    }
    set pin [get_pins $spare_name/$output]
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -scenes func_slow] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $pin -path_delay min -scenes func_fast] 0] slack]
    puts $stream [format "%-40s %-16s %-22s %10.1f %10.3f %10.3f" $name $master $spare_name \
        [expr {double($far) / $units}] $setup $hold]
}
puts $stream ""
foreach move $chain_moves {
    lassign $move name spare_name chain after successor
    puts $stream "scan: $spare_name ($name) on chain $chain after $after, before [$successor getName]"
}
dict for {chain length} $chain_length { puts $stream "scan: chain $chain holds $length flops" }
puts $stream ""
puts $stream "nets rerouted: [llength $touched]"
foreach net $touched { puts $stream "  [$net getName]" }

close $stream
puts "spare_eco: mapping in reports/5_5_spare_eco_mapping.txt"
