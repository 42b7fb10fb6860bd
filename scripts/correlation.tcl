# ==========================================================================
# correlation.tcl  Lane setup at slow with one library and extraction
# ==========================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_file $::env(CORR_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# The kit's cell Liberty, or the flow platform's older copy of it
set cell_lib sg13g2_stdcell_slow_1p08V_125C.lib
switch -- $::env(CORR_LIB) {
    kit      { read_liberty $kit/sg13g2_stdcell/lib/$cell_lib }
    platform { read_liberty $platform/lib/$cell_lib }
    default  { error "correlation: unknown library $::env(CORR_LIB)" }
}
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_def $::env(CORR_DEF)

set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(CORR_SPEF)

# Worst path
set worst [sta::worst_slack -max]
set path ""
foreach candidate [find_timing_paths -path_delay max -group_path_count 1] {
    if {$path eq "" || [$candidate slack] < [$path slack]} { set path $candidate }
}
set endpoint [get_full_name [$path pin]]
set startpoint [get_full_name [[[$path path] start_path] pin]]
report_checks -path_delay max -to [$path pin] -fields {slew cap} -digits 3

set stream [open $out_file w]
puts $stream [join [list $::env(CORR_LIB) $::env(CORR_EXTRACTION) [format %.4f $worst] $startpoint $endpoint] \t]
close $stream
