# ==========================================================================
# ties.tcl  Tie cells shared by neighbouring macro pins
# ==========================================================================

# Repair gives every tied input a tie cell of its own, which at the macros'
# tied inputs is about 250 cells a macro. After repair, the tied pins of
# each macro are taken in order along its edge and share one tie cell for
# every tie_fanout of them. Their nets are held from later repair, which
# would split them again. Other tied inputs keep their own cells.
set tie_fanout 8

proc ties_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    return NULL
}

proc ties_share {macro_master} {
    set block [ord::get_db_block]
    set made 0
    set moved 0
    set emptied {}
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ne $macro_master} continue
        set tied [dict create]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set driver [ties_driver $net]
            if {$driver eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "ties: [$macro getName]/[[$iterm getMTerm] getName] has no shape" }
            set tie_cell [$driver getInst]
            dict lappend tied [[$tie_cell getMaster] getName] [list $x $iterm $y]
            if {[lsearch -exact $emptied $tie_cell] < 0} { lappend emptied $tie_cell }
        }
        dict for {master pins} $tied {
            set pins [lsort -integer -index 0 $pins]
            set output [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
            for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] tie_macro_$made]
                set net [odb::dbNet_create $block tie_macro_net_$made]
                [$tie findITerm $output] connect $net
                set group [lrange $pins $first [expr {$first + $::tie_fanout - 1}]]
                set x_sum 0
                set y_sum 0
                foreach item $group {
                    lassign $item x iterm y
                    $iterm disconnect
                    $iterm connect $net
                    set x_sum [expr {$x_sum + $x}]
                    set y_sum [expr {$y_sum + $y}]
                    incr moved
                }

                # Placed at the middle of its pins, which legalization then
                # moves to the nearest free site
                $tie setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
                $tie setPlacementStatus PLACED
                $net setDoNotTouch 1
                $tie setDoNotTouch 1
                incr made
            }
        }
    }

    # Tie cells whose every load has moved go away with their nets
    foreach tie_cell $emptied {
        set keep 0
        foreach iterm [$tie_cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set keep 1 }
        }
        if {!$keep} {
            foreach iterm [$tie_cell getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $tie_cell
        }
    }
    global_connect
    puts "ties: $moved macro pins on $made tie cells of at most $::tie_fanout loads"
}
