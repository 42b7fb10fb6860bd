# ==========================================================================
# pdn.tcl  Top supply grid, lane joins and memory straps
# ==========================================================================

source flow/kiewa_dpt/setup.tcl
set stage_input $build_dir/2_1_floorplan.odb
source flow/lib/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TopMetal1 over a lane carries the lane's own grid. It is blocked there
# and out to the die edge, so that the top's straps stop at the lane's
# inner edges and no top wire crosses the lane's supply pins.
set metal [[[ord::get_db] getTech] findLayer TopMetal1]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_cell} continue
    set box [$inst getBBox]
    set west  [expr {[$box xMin] < [$die xMax] / 2 ? [$die xMin] : [$box xMin]}]
    set east  [expr {[$box xMin] < [$die xMax] / 2 ? [$box xMax] : [$die xMax]}]
    set south [expr {[$box yMin] < [$die yMax] / 2 ? [$die yMin] : [$box yMin]}]
    set north [expr {[$box yMin] < [$die yMax] / 2 ? [$box yMax] : [$die yMax]}]
    odb::dbObstruction_create $block $metal $west $south $east $north
}

# --------------------------------------------------------------------------
# Top grid
# --------------------------------------------------------------------------

# Cell rails in the column, TopMetal1 upright straps and TopMetal2 straps
# across the whole die, which are the block's supply pins. Each strap layer
# carries VSS and VDD in pairs.
#
# The TopMetal1 pairs start in each side channel, where the lane feeds and
# their clock buffers sit, and are spread evenly between the two. The
# outer strap of each end pair lies wholly over the rows, which stop 4 um
# short of the lane, or it gets no vias to the rails. Without these pairs
# the rails there are fed from a strap 37 um away, the nearest being
# blocked over the lane.
#
# The TopMetal2 pairs are centred on the middle channels, so that the short
# TopMetal1 pieces left between two lanes meet a strap of each net.
set core     [$block getCoreArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core_x   [expr {[$core xMin] / double($dbu)}]
set core_y   [expr {[$core yMin] / double($dbu)}]
lassign [dict get [die_regions] column] lane_edge_west - lane_edge_east -
set pair_inset [expr {$row_halo + $strap_tm1_width / 2.0 + $strap_tm1_step / 2.0 + 0.5}]
set side_west  [expr {$lane_edge_west + $pair_inset}]
set side_east  [expr {$lane_edge_east - $pair_inset}]
set tm1_pitch  [expr {round(($side_east - $side_west) / round(($side_east - $side_west) / $strap_pitch) * 100) / 100.0}]
set tm1_spacing [expr {$strap_tm1_step - $strap_tm1_width}]
set tm1_offset  [expr {fmod($side_west - $strap_tm1_step / 2.0 - $core_x, $tm1_pitch)}]
set tm2_spacing [expr {$strap_tm2_step - $strap_tm2_width}]
set tm2_offset  [expr {fmod($centre_y - $strap_tm2_step / 2.0 - $core_y, $strap_pitch)}]

define_pdn_grid -name top -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_tm2_width -spacing $tm2_spacing \
    -pitch $strap_pitch -offset $tm2_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------

# The lane's supply pins are its TopMetal1 straps. The top adds no strap
# over it and only drops TopMetal2 vias onto those pins.
define_pdn_grid -name lanes -macro -cells $lane_cell -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Reorder memories
# --------------------------------------------------------------------------

# The memory pins VDD!, VDDARRAY! and VSS! run upright on Metal4, and no
# top strap crosses them. Metal5 straps across each memory join them to the
# TopMetal1 straps above. Every 10 um a strap crosses the 47 um tall VDD!
# band at the pin edge, so that band gets two straps of each net or more.
define_pdn_grid -name reorder -macro -cells $sram_cell -grid_over_boundary
add_pdn_stripe -grid reorder -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -offset [expr {$sram_m5_pitch / 4}]
add_pdn_connect -grid reorder -layers {Metal4 Metal5}
add_pdn_connect -grid reorder -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/2_2_pdn.odb
