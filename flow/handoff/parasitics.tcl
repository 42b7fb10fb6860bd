# ==========================================================================
# parasitics.tcl  Extracted parasitics of one level at three RC corners
# ==========================================================================

set level   $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_DIR)
set rules   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# --------------------------------------------------------------------------
# Nominal extraction
# --------------------------------------------------------------------------

# The kit's reference rules are nominal only. Cut resistances come from the
# technology LEF, which holds the same values that sign-off takes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal $out_dir/${level}_nom.spef
write_spef $nominal

# --------------------------------------------------------------------------
# Maximum and minimum RC
# --------------------------------------------------------------------------

# The kit's maximum and minimum rule sets lie about 11% either side of
# nominal in capacitance on the routed lane. The corners scale the
# capacitance unit of the nominal file by 1.12 and 0.88 and keep its
# resistance, as sign-off does.
set stream [open $nominal]
set text [read $stream]
close $stream
if {[string first "\n*C_UNIT 1 PF\n" [string range $text 0 2000]] < 0} {
    error "parasitics: $nominal has no capacitance unit of 1 PF"
}
foreach {rc scale} {max 1.12 min 0.88} {
    set stream [open $out_dir/${level}_$rc.spef w]
    puts -nonewline $stream [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] [string range $text 0 2000]]
    puts -nonewline $stream [string range $text 2001 end]
    close $stream
}
puts "parasitics: $level nominal, maximum (C x1.12) and minimum (C x0.88) written"
