# ==========================================================================
# model.tcl  Top-level timing model of one mode and corner
# ==========================================================================

source flow/handoff/corners.tcl
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
set rc      [dict get $corner_rc $corner]

foreach library [corner_libraries $corner kiewa_dpt $::env(HANDOFF_LANE_DIR)] { read_liberty $library }
read_db $::env(HANDOFF_DB)
read_spef $out_dir/kiewa_dpt_$rc.spef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The model would count the port driver into every arc, so it is written
# from a copy of the hand-off constraints without it.
set sdc $out_dir/kiewa_dpt.$mode.$corner.sdc
set stream [open $sdc]
set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*set_driving_cell}]
close $stream
set model_sdc $::env(HANDOFF_SCRATCH)/kiewa_dpt.model.$mode.$corner.sdc
set stream [open $model_sdc w]
puts $stream [join $lines \n]
close $stream
read_sdc $model_sdc

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Shift mode gets models of its own, because the ring domain then runs on
# clk through the clock mux and its ports have no arc from ring_clk. The
# models go to the scratch folder, and the margins of the port check turn
# them into the hand-off files.
set name [expr {$mode eq "func" ? "kiewa_dpt_$corner" : "kiewa_dpt_shift_$corner"}]
write_timing_model -library_name $name -cell_name kiewa_dpt $::env(HANDOFF_MODEL_DIR)/$name.lib

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/kiewa_dpt.lef

    # TopMetal2 holds the supply straps alone, which stop 19.68 um inside the
    # west and east edges. The writer covers the whole layer, pins included,
    # so that obstruction is taken out, and the chip's straps can then cross
    # the margin onto the pins.
    set stream [open $out_dir/kiewa_dpt.lef]
    set abstract [read $stream]
    close $stream
    set cut [regsub -all {\n    LAYER TopMetal2 ;\n     RECT  0 0 [0-9.]+ [0-9.]+ ;} $abstract {} abstract]
    if {$cut != 1} {
        error "abstract: $cut whole-die TopMetal2 obstructions in kiewa_dpt.lef, one expected"
    }
    set stream [open $out_dir/kiewa_dpt.lef w]
    puts -nonewline $stream $abstract
    close $stream
}
