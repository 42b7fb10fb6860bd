# ==========================================================================
# setup.tcl  Top-level settings shared by every stage
# ==========================================================================

set design    kiewa_dpt
set build_dir build/kiewa_dpt
set sdc       [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/kiewa_dpt.func.sdc"}]
set netlist   [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/synth/kiewa_dpt.v"}]
set lane_lef  [expr {[info exists ::env(LANE_LEF)] ? $::env(LANE_LEF) : "build/dpt_lane/dpt_lane.lef"}]
set lane_lib  [expr {[info exists ::env(LANE_LIB)] ? $::env(LANE_LIB) : "build/dpt_lane/dpt_lane_slow.lib"}]

# Lane paths are timed once the lane's slow view exists
set extra_lefs [list $lane_lef]
set extra_libs [expr {[file exists $lane_lib] ? [list $lane_lib] : {}}]
file mkdir $build_dir

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

set lane_cell  dpt_lane
set sram_cell  RM_IHPSG13_2P_512x32_c2_bm_bist
set dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
              sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The die follows from the lane abstract and these figures, in um. Lane
# corners are rounded down onto the site and track grids.
set edge_channel    20.0
set middle_channel  40.0
set side_channel    20.0
set column_width   730.0
set row_halo         4.0

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# VSS and VDD straps in pairs about every 50 um. A TopMetal1 pair, 10 um
# apart centre to centre, fits a side channel.
set rail_width       0.44
set strap_pitch     50.0
set strap_tm1_width  4.0
set strap_tm1_step  10.0
set strap_tm2_width  6.0
set strap_tm2_step  16.0
set sram_m5_width    3.0
set sram_m5_pitch   20.0

# --------------------------------------------------------------------------
# Routing and placement
# --------------------------------------------------------------------------

set signal_layers Metal2-TopMetal1
set clock_layers  Metal3-TopMetal1
set place_density 0.55
set ring_depth    40.0
set bank_margin   20.0
set bank_fill      0.45

# Top chains: ports 32 to 38 for the core domain, 39 for the ring domain
set scan_core_chains {32 33 34 35 36 37 38}
set scan_ring_chains {39}
set scan_length      500
set scan_avoid_last  {*first_stage*}

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

# Column and middle channels in um, found from the placed lanes
proc die_regions {} {
    set block [ord::get_db_block]
    set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set die   [$block getDieArea]
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set bottom [$die yMin]
    set top    [$die yMax]
    set west   [$die xMin]
    set east   [$die xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::lane_cell} continue
        set box [$inst getBBox]
        if {[$box yMax] < $middle_y} {
            set bottom [expr {max($bottom, [$box yMax])}]
        } else {
            set top [expr {min($top, [$box yMin])}]
        }
        if {[$box xMax] < $middle_x} {
            set west [expr {max($west, [$box xMax])}]
        } else {
            set east [expr {min($east, [$box xMin])}]
        }
    }
    set boxes [dict create \
        column       [list $west [$die yMin] $east [$die yMax]] \
        west_channel [list [$die xMin] $bottom $west $top] \
        east_channel [list $east $bottom [$die xMax] $top]]
    dict map {name box} $boxes { lmap value $box { expr {$value * $scale} } }
}

# Global-route adjustments, read by the placer and the router. Horizontal
# layers stay low outside the column, because each middle channel has 95
# tracks on Metal3 and 95 on Metal5 for a bus of 131 signals. The column,
# which holds most cells, gets the usual cut on Metal3. The side channels
# keep the low figure, since the buses turn there.
proc routing_adjustments {} {
    set_global_routing_layer_adjustment Metal2    0.65
    set_global_routing_layer_adjustment Metal3    0.10
    set_global_routing_layer_adjustment Metal4    0.15
    set_global_routing_layer_adjustment Metal5    0.10
    set_global_routing_layer_adjustment TopMetal1 0.15
    lassign [dict get [die_regions] column] west south east north
    set column [list [expr {$west + $::side_channel}] $south [expr {$east - $::side_channel}] $north]
    set_global_routing_region_adjustment $column -layer Metal3 -adjustment 0.45
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set trunk_cell       sg13g2_buf_16
set feed_cell        sg13g2_buf_8
set tree_cells       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set feed_offset      10.0
set cluster_size     8
set cluster_diameter 60.0
set tree_max_skew    0.15
set hold_margin      0.13
set delay_cells      {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set max_delay_cells  12
set balance_tolerance 0.06


# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# No decap cells in the fill, which break Metal1 spacing
set antenna_cell     sg13g2_antennanp
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set setup_margin     0.10
