# ==========================================================================
# checks.tcl  Constraint, macro and supply checks of a placed level
# ==========================================================================

# Run with CHECK_SETUP naming the level's setup file and CHECK_STAGE the
# saved stage. Every failure is listed, and the run ends with exit code 1.
source $::env(CHECK_SETUP)
set stage_input $build_dir/$::env(CHECK_STAGE).odb
set failures {}

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# Queries that find nothing are recorded while the SDC is read. Queries
# with -quiet are meant to find nothing at times and are left out.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::check_query_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::check_query_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
source flow/lib/open.tcl
foreach query $::unmatched { lappend failures "constraint matches nothing: $query" }

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

estimate_parasitics -placement
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
}

# Spare flops have their clock tied low. Their clock pins are the only
# unclocked pins allowed, and the count line goes once every pin is spare.
set spare_pins [regexp -all -line {^\s+spare_\S+/CLK$} $setup_report]
set setup_report [regsub -all -line {^\s+spare_\S+/CLK\n?} $setup_report ""]
if {$spare_pins} {
    set pattern "Warning: There are $spare_pins unclocked register/latch pins.\n?"
    set setup_report [regsub -line $pattern $setup_report ""]
    puts "checks: $spare_pins spare flop clock pins tied low"
}
if {[string trim $setup_report] ne ""} { lappend failures "check_setup:\n$setup_report" }
with_output_to_variable unconstrained_report { report_checks -unconstrained -path_delay max -format end }
if {[regexp {Unconstrained|unconstrained} $unconstrained_report]} { lappend failures "unconstrained paths:\n$unconstrained_report" }

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set block  [ord::get_db_block]
set die    [$block getDieArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend failures "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
with_output_to_variable placement_report { catch {check_placement -verbose} placement_error }
if {[info exists placement_error] && $placement_error ne ""} { lappend failures "check_placement: $placement_error" }

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net, and every supply
# pin shape of a macro is touched by a via of its net's grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set vias {}
        foreach swire [[$iterm getNet] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} { lappend vias [$shape getBox] }
            }
        }
        set transform [$inst getTransform]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set pin [odb::Rect]
                $pin init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $pin
                set touched 0
                foreach via $vias {
                    if {[$via xMin] < [$pin xMax] && [$pin xMin] < [$via xMax] && [$via yMin] < [$pin yMax] && [$pin yMin] < [$via yMax]} {
                        set touched 1
                        break
                    }
                }
                if {!$touched} {
                    lappend failures "supply pin [$inst getName]/[$mterm getName] at [$pin xMin] [$pin yMin] has no via"
                }
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} error]} { lappend failures "check_power_grid $net: $error" }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "checks: [llength $failures] failures"
    exit 1
}
puts "checks: constraints, endpoints, macros and supplies pass"
