# ==========================================================================
# cts.tcl  Lane clock tree and timing repair
# ==========================================================================

source flow/dpt_lane/setup.tcl
set stage_input $build_dir/3_3_place.odb
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
set_routing_layers -signal $signal_layers

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most 8 sinks.
set tree_cells       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_cell        sg13g2_buf_16
set cluster_size     8
set cluster_diameter 100
set buffer_distance  300
set max_skew         0.15
set setup_margin     0.20
set hold_margin      0.10

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Sign-off wants a buffer behind each input that meets anything but a
# register, and the router's antenna diode on an input counts as such
# (in_first). Every data input therefore gets a buffer beside its pin, which
# also gives the input hold paths some delay. Repair would take such a
# buffer out again, so it is kept untouched.
set port_buffer_cell sg13g2_buf_2
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set x [expr {[[$block getCoreArea] xMin] / double($units) + 5.0}]
    set y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0 / $units}]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
        -buffer_name port_buffer -net_name port_net -location [list $x $y]]
    set_dont_touch $buffer
    puts "cts: buffer behind [$bterm getName]"
}
detailed_placement

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

clock_tree_synthesis -buf_list $tree_cells -root_buf $root_cell \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance -max_skew $max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc

# The shift enable is left free during repair, so that the scan paths get
# hold repair too. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# Its setup is met in shift mode, where the enable has 24 ns, so repair
# leaves its functional setup alone.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
stage_report 4_0_tree

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
stage_report 4_1_cts
stage_save 4_1_cts 1
clock_report $build_dir/reports/4_1_cts_clock.rpt $macro_master u_backtrack.word
