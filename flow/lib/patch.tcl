# ==========================================================================
# patch.tcl  Functional patch of a routed database
# ==========================================================================

# The patch lists come from scripts/eco_patch.py: eco_cells holds
# {name master source}, eco_pins {cell pin reference} and eco_endpoints
# {instance pin reference}. A reference is {pin INSTANCE PIN} for a net of
# the frozen database, {port NAME}, {new NAME} for a net of the patch, or
# const0 and const1.

# --------------------------------------------------------------------------
# Nets of the references
# --------------------------------------------------------------------------

proc patch_net {reference} {
    global patch_nets patch_ties
    set block [ord::get_db_block]
    switch -- [lindex $reference 0] {
        pin {
            lassign $reference kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "patch: no instance $name in the database" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "patch: $name has no pin $pin" }
            set net [$iterm getNet]
            # An unused inverted flop output is joined to a new net
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "patch_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} { error "patch: no port [lindex $reference 1]" }
            return [$bterm getNet]
        }
        new {
            set name [lindex $reference 1]
            if {![dict exists $patch_nets $name]} {
                dict set patch_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $patch_nets $name]
        }
        const0 - const1 {
            if {![dict exists $patch_ties $reference]} {
                set master [expr {$reference eq "const0" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
                set pin    [expr {$reference eq "const0" ? "L_LO" : "L_HI"}]
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] patch_tie_$reference]
                set net [odb::dbNet_create $block patch_tie_$reference]
                [$tie findITerm $pin] connect $net
                dict set patch_ties $reference $net
                lappend ::patch_added $tie
            }
            return [dict get $patch_ties $reference]
        }
    }
    error "patch: unknown reference $reference"
}

# --------------------------------------------------------------------------
# Cells, pins and endpoints
# --------------------------------------------------------------------------

# Returns the nets that the endpoints left, for the sweep
proc patch_apply {} {
    global eco_cells eco_pins eco_endpoints patch_nets patch_ties patch_added
    set block [ord::get_db_block]
    set patch_nets  [dict create]
    set patch_ties  [dict create]
    set patch_added {}

    foreach cell $eco_cells {
        lassign $cell name master_name
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "patch: no master $master_name" }
        lappend patch_added [odb::dbInst_create $block $master $name]
    }
    foreach entry $eco_pins {
        lassign $entry name pin reference
        set inst [$block findInst $name]
        [$inst findITerm $pin] connect [patch_net $reference]
    }

    set left {}
    foreach entry $eco_endpoints {
        lassign $entry name pin reference
        set net [patch_net $reference]
        if {$name eq "port"} {
            set bterm [$block findBTerm $pin]
            set old [$bterm getNet]
            $bterm disconnect
            $bterm connect $net
        } else {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "patch: no endpoint instance $name" }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        }
        if {$old ne "NULL"} { lappend left $old }
    }
    return $left
}

# --------------------------------------------------------------------------
# Sweep
# --------------------------------------------------------------------------

proc patch_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} { incr loads }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

# Gates whose outputs drive nothing any more are removed, from the nets that
# the endpoints left back through their fan-in. Returns the removed names.
proc patch_sweep {nets} {
    set block [ord::get_db_block]
    set removed {}
    set work [lmap net $nets { $net getName }]
    while {[llength $work]} {
        set net [$block findNet [lindex $work 0]]
        set work [lrange $work 1 end]
        if {$net eq "NULL" || [patch_loads $net]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isFiller] || ![$master isCore]} continue
        if {[$master isSequential]} continue
        set dead 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [patch_loads [$iterm getNet]]} { set dead 0 }
        }
        if {!$dead} continue
        set inputs {}
        set outputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} { lappend outputs [$other getName] } else { lappend inputs [$other getName] }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach name $outputs {
            set other [$block findNet $name]
            if {$other ne "NULL" && ![llength [$other getITerms]] && ![llength [$other getBTerms]]} { odb::dbNet_destroy $other }
        }
        lappend work {*}$inputs
    }
    return $removed
}

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that share its nets,
# in a few passes so that chains of new cells settle between their ends.
# Legalization then moves it to a free site.
proc patch_place {cells} {
    set placed [dict create]
    foreach pass {1 2 3 4} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[$neighbour getPlacementStatus] eq "NONE" && ![dict exists $placed [$neighbour getName]]} continue
                    set box [$other getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {![llength $xs]} continue
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE"} { error "patch: [$inst getName] has no placed neighbour" }
    }
}

# --------------------------------------------------------------------------
# Frozen cells
# --------------------------------------------------------------------------

# Repair may size and buffer only the cells that the patch or repair added,
# because a resized frozen cell would be legalized off its place.
proc patch_freeze {snapshot} {
    set frozen {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists [lindex $snapshot 0] [$inst getName]]} { lappend frozen [$inst getName] }
    }
    set_dont_touch [get_cells $frozen]
    return $frozen
}

proc patch_thaw {frozen} {
    unset_dont_touch [get_cells $frozen]
}
