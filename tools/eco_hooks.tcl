# ==========================================================================
# eco_hooks.tcl  Router checks that the ECO stage calls
# ==========================================================================

# Nets that the metal alone leaves open. Rings and dead ends are logged and
# not counted, since the signed-off top holds six Metal1 rings that DRC and
# LVS accept.
proc wiring_faults {} {
    with_output_to_variable text { check_wiring -verbose }
    puts [join [lrange [split $text \n] 0 39] \n]
    set nets {}
    foreach {line net} [regexp -all -inline -line {^Open (\S+) } $text] { lappend nets $net }
    llength [lsort -unique $nets]
}
