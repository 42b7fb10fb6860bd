# ==========================================================================
# model.tcl  Top-level timing model and abstract of one corner
# ==========================================================================

source flow/handoff/corners.tcl
set corner  $::env(HANDOFF_CORNER)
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
set sdc $out_dir/kiewa_dpt.func.$corner.sdc
set stream [open $sdc]
set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*set_driving_cell}]
close $stream
set model_sdc $::env(HANDOFF_SCRATCH)/kiewa_dpt.model.$corner.sdc
set stream [open $model_sdc w]
puts $stream [join $lines \n]
close $stream
read_sdc $model_sdc

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name kiewa_dpt_$corner -cell_name kiewa_dpt $out_dir/kiewa_dpt_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/kiewa_dpt.lef
}
