# ==========================================================================
# fit_views.tcl  Views of the lane after the edge-fit ECO
# ==========================================================================

# Each corner runs in a session of its own with only its views loaded,
# since a session with several gives every view the slow clock to output.
source flow/dpt_lane/setup.tcl
set build_dir $::env(ECO_BUILD_DIR)
set corner $::env(VIEW_CORNER)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_names  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_db $build_dir/final.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $macro_names $corner].lib
source $platform/setRC.tcl

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The model would count the port driver into every arc, so the views are
# written from a copy of the constraints without it. The top times its own
# drivers.
file mkdir $build_dir/views
set view_sdc $build_dir/views/dpt_lane.func.$corner.sdc
set source_file [open $sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source_file] \n] {^\s*set_driving_cell}]
close $source_file
set copy_file [open $view_sdc w]
puts $copy_file [join $lines \n]
close $copy_file

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name dpt_lane_$corner -cell_name dpt_lane $build_dir/dpt_lane_$corner.lib
report_clock_latency -digits 3

# The top routes over the lane on TopMetal2 alone
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/dpt_lane.lef
}
