# ==========================================================================
# scan.tcl  Scan flop swap and stitching by location
# ==========================================================================

# --------------------------------------------------------------------------
# Net helpers
# --------------------------------------------------------------------------

# The net of a port, made if synthesis left the port unconnected
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The net on an output pin, made if the pin is open
proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc scan_is_tie {inst} {
    string match sg13g2_tie* [[$inst getMaster] getName]
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# Replaces every plain flop by its scan twin under the same name, keeps its
# connections and ties the scan enable. The scan data pins stay open until
# the chains are stitched.
proc scan_swap {plain_master scan_master enable} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_master]
    set enable_net [scan_port_net $enable]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain_master} continue
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
        [$inst findITerm SCE] connect $enable_net
        incr count
    }
    puts "scan: $count flops swapped from $plain_master to $scan_master"
    return $count
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

# Spare flops (spare_*) stay out of the chains: their clock is tied low
proc scan_flops {scan_master} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] eq $scan_master} { lappend flops $inst }
    }
    return $flops
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders one chain's flops as a U that starts and ends at the west edge:
# east along the upper half, west along the lower half.
proc scan_order {flops} {
    set points [lmap inst $flops { list $inst {*}[scan_center $inst] }]
    set points [lsort -integer -decreasing -index 2 $points]
    set half   [expr {[llength $points] / 2}]
    set upper  [lsort -integer -increasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set lower  [lsort -integer -decreasing -index 1 [lrange $points $half end]]
    lmap point [concat $upper $lower] { lindex $point 0 }
}

# Cuts the flops into one horizontal stripe a chain, in order from the top,
# and wires each chain from its scan input to its scan output. A chain
# never ends on a flop whose name matches a pattern in avoid_last (the
# first stage of a synchronizer).
proc scan_stitch {flops inputs outputs max_length {avoid_last {}}} {
    set block  [ord::get_db_block]
    set chains [llength $inputs]
    set total  [llength $flops]
    set points [lmap inst $flops { list $inst {*}[scan_center $inst] }]
    set points [lsort -integer -decreasing -index 2 $points]
    set lengths {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set order [scan_order [lmap point [lrange $points $first $last] { lindex $point 0 }]]
        if {[llength $order] > $max_length} {
            error "scan: chain $chain holds [llength $order] flops, more than $max_length"
        }

        # Move a synchronizer's first stage away from the chain's end
        for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
            set name [[lindex $order $index] getName]
            if {![llength [lmap pattern $avoid_last { if {[string match $pattern $name]} { set pattern } else continue }]]} break
        }
        if {$index < [llength $order] - 1} {
            set keep  [lindex $order $index]
            set order [concat [lreplace $order $index $index] [list $keep]]
        }

        # Wire the chain
        set previous [scan_port_net [lindex $inputs $chain]]
        foreach inst $order {
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
            $scan_data connect $previous
            set previous [scan_pin_net $inst Q]
        }
        scan_drive_output [lindex $outputs $chain] $previous
        lappend lengths [llength $order]
    }
    puts "scan: $chains chains of [join $lengths { }] flops"
    return $lengths
}

# The scan output port was tied low in the RTL. Its buffer, or a new one,
# now takes the chain's last flop in place of the tie cell.
proc scan_drive_output {port source} {
    set block  [ord::get_db_block]
    set net    [scan_port_net $port]
    set driver [scan_driver $net]

    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old   [$input getNet]
        set tie   [expr {$old eq "NULL" ? "NULL" : [scan_driver $old]}]
        if {$tie eq "NULL" || ![scan_is_tie [$tie getInst]]} {
            error "scan: $port is driven by logic, not by a tie cell"
        }
        $input disconnect
        $input connect $source
        scan_remove_idle $old
        return
    }

    if {$driver ne "NULL"} {
        if {![scan_is_tie [$driver getInst]]} { error "scan: $port is driven by logic, not by a tie cell" }
        $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_[string map {\[ _ \] {}} $port]"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
}

# Removes a tie net that nothing reads any more, with its tie cell
proc scan_remove_idle {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    set driver [scan_driver $net]
    if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
    odb::dbNet_destroy $net
}
