# ==========================================================================
# spares.tcl  Spare-cell clusters in the base layers
# ==========================================================================

# A cluster holds one cell of each master below in one row, left to right,
# then its tie cells. Every input of the cluster is tied low through a
# tie-low cell that drives at most spare_tie_fanout inputs, so that the
# scan flop is held in reset with its clock low. One tie-high cell with no
# load is the cluster's spare constant 1. Outputs are left open. Clusters
# are spread on a grid over the rows before global placement, on sites that
# the rows leave free, and fixed there, so the placer, the clock tree and
# every repair work around them (FIRM, written as FIXED in DEF). A later
# fix wires them in metal alone.
set spare_masters {
    sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nand3_1
    sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_2 sg13g2_sdfrbp_1
}
set spare_tie_low     sg13g2_tielo
set spare_tie_high    sg13g2_tiehi
set spare_tie_fanout  6
set spare_prefix      spare

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

# Signal inputs of a master, clock and reset pins included
proc spare_inputs {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend names [$mterm getName]
    }
    return $names
}

proc spare_output {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} { return [$mterm getName] }
    }
    error "spares: [$master getName] has no output"
}

# Row pieces as {y x0 x1 orient site_width height}, in database units
proc spare_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [$row getSite]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
    }
    if {![llength $rows]} { error "spares: the block has no rows" }
    return $rows
}

# Taken intervals of each row piece, from every placed instance and every
# placement blockage that overlaps it
proc spare_taken {block rows} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set taken {}
    foreach row $rows {
        lassign $row y x0 x1 - - height
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $y || $by0 >= $y + $height || $bx1 <= $x0 || $bx0 >= $x1} continue
            lappend spans [list $bx0 $bx1]
        }
        lappend taken $spans
    }
    return $taken
}

# The start x nearest to want at which width fits in the row piece, on its
# site grid, or {} if none does
proc spare_fit {row spans want width} {
    lassign $row y x0 x1 - step
    set free {}
    set at $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span s0 s1
        if {$s0 > $at} { lappend free [list $at $s0] }
        set at [expr {max($at, $s1)}]
    }
    if {$at < $x1} { lappend free [list $at $x1] }
    set best {}
    foreach piece $free {
        lassign $piece f0 f1
        set first [expr {$x0 + int(ceil(double($f0 - $x0) / $step)) * $step}]
        set last  [expr {$x0 + int(floor(double($f1 - $width - $x0) / $step)) * $step}]
        if {$last < $first} continue
        set x [expr {$x0 + int(round(double($want - $x0) / $step)) * $step}]
        set x [expr {min(max($x, $first), $last)}]
        if {$best eq "" || abs($x - $want) < abs($best - $want)} { set best $x }
    }
    return $best
}

# Places clusters whose area is share of the block's standard-cell area.
# Returns the number of clusters.
proc spares_place {share} {
    global spare_masters spare_tie_low spare_tie_high spare_tie_fanout spare_prefix
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]

    # Standard-cell area of the netlist as it stands
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }

    # One cluster: its gates, then enough tie-low cells for its inputs,
    # then the tie-high cell
    set gates  [lmap name $spare_masters { spare_master $name }]
    set inputs 0
    foreach master $gates { incr inputs [llength [spare_inputs $master]] }
    set lows [expr {int(ceil(double($inputs) / $spare_tie_fanout))}]
    set cluster [concat $gates [lrepeat $lows [spare_master $spare_tie_low]] [list [spare_master $spare_tie_high]]]
    set width 0
    set area 0.0
    foreach master $cluster {
        incr width [$master getWidth]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set wanted [expr {int(ceil($share * $cell_area / $area))}]

    set rows  [spare_rows $block]
    set taken [spare_taken $block $rows]

    # The rows' bounding box, then the coarsest square grid over it whose
    # tile centres fall on at least wanted row pieces
    set bx0 1e18; set by0 1e18; set bx1 -1e18; set by1 -1e18
    set row_area 0.0
    foreach row $rows {
        lassign $row y x0 x1 - - height
        set bx0 [expr {min($bx0, $x0)}]; set bx1 [expr {max($bx1, $x1)}]
        set by0 [expr {min($by0, $y)}];  set by1 [expr {max($by1, $y + $height)}]
        set row_area [expr {$row_area + ($x1 - $x0) * double($height)}]
    }
    set pitch [expr {sqrt($row_area / $wanted)}]
    while 1 {
        set points {}
        for {set cy [expr {$by0 + $pitch / 2}]} {$cy < $by1} {set cy [expr {$cy + $pitch}]} {
            for {set cx [expr {$bx0 + $pitch / 2}]} {$cx < $bx1} {set cx [expr {$cx + $pitch}]} {
                foreach row $rows {
                    lassign $row y x0 x1 - - height
                    if {$cy >= $y && $cy < $y + $height && $cx >= $x0 && $cx < $x1} {
                        lappend points [list $cx $cy]
                        break
                    }
                }
            }
        }
        if {[llength $points] >= $wanted} break
        set pitch [expr {$pitch * 0.97}]
    }

    # Row sites that the grid leaves beyond 1.2 pitches of every point, such
    # as the margins and channels of a top level, get points of their own
    set reach [expr {1.2 * $pitch}]
    foreach row $rows spans $taken {
        lassign $row y x0 x1 - - height
        set sy [expr {$y + $height / 2.0}]
        for {set sx $x0} {$sx < $x1} {set sx [expr {$sx + $pitch / 4}]} {
            set blocked 0
            foreach span $spans {
                if {$sx >= [lindex $span 0] && $sx < [lindex $span 1]} { set blocked 1; break }
            }
            if {$blocked} continue
            set near 0
            foreach point $points {
                if {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy) <= $reach} { set near 1; break }
            }
            if {!$near} { lappend points [list $sx $sy] }
        }
    }

    # Each cluster on the nearest row piece with room, counted as the sum
    # of the vertical and horizontal moves from its grid point
    set index 0
    foreach point $points {
        lassign $point cx cy
        set best {}
        set best_cost 1e18
        set row_index 0
        foreach row $rows spans $taken {
            lassign $row y - - - - height
            set dy [expr {abs($y + $height / 2.0 - $cy)}]
            if {$dy < $best_cost} {
                set x [spare_fit $row $spans [expr {round($cx - $width / 2.0)}] $width]
                if {$x ne ""} {
                    set cost [expr {$dy + abs($x + $width / 2.0 - $cx)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row_index $x]
                    }
                }
            }
            incr row_index
        }
        if {$best eq ""} { error "spares: no room for cluster $index near [expr {$cx / $units}] [expr {$cy / $units}]" }
        lassign $best row_index x
        set row [lindex $rows $row_index]
        lassign $row y - - orient
        lset taken $row_index [concat [lindex $taken $row_index] [list [list $x [expr {$x + $width}]]]]

        # Cells left to right, fixed
        set placed {}
        set counts {}
        foreach master $cluster {
            set kind [string map {sg13g2_ ""} [$master getName]]
            dict incr counts $kind
            set name [format "%s_%d_%s_%d" $spare_prefix $index $kind [expr {[dict get $counts $kind] - 1}]]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend placed $inst
            incr x [$master getWidth]
        }

        # Inputs tied low, spare_tie_fanout to a tie cell
        set low_cells [lmap inst $placed { if {[[$inst getMaster] getName] eq $spare_tie_low} { set inst } else continue }]
        set load 0
        set low 0
        set net NULL
        set tie_nets {}
        foreach inst [lrange $placed 0 [expr {[llength $gates] - 1}]] {
            foreach pin [spare_inputs [$inst getMaster]] {
                if {$load % $spare_tie_fanout == 0} {
                    set tie [lindex $low_cells $low]
                    set net [odb::dbNet_create $block [format "%s_%d_low_%d" $spare_prefix $index $low]]
                    [$tie findITerm [spare_output [$tie getMaster]]] connect $net
                    lappend tie_nets $net
                    incr low
                }
                [$inst findITerm $pin] connect $net
                incr load
            }
        }
        # Held from repair, but for the flop, which the tree builder must
        # be free to look at
        foreach net $tie_nets { $net setDoNotTouch 1 }
        foreach inst $placed {
            if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} { $inst setDoNotTouch 1 }
        }
        incr index
    }
    global_connect
    puts [format "spares: %d clusters of %d cells, %.1f um2 each, %.2f%% of %.0f um2 of cells, grid pitch %.1f um" \
        $index [llength $cluster] [expr {$area / $units / $units}] \
        [expr {100.0 * $index * $area / $cell_area}] [expr {$cell_area / $units / $units}] [expr {$pitch / $units}]]
    return $index
}
