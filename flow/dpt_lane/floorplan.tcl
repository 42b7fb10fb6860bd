# ==========================================================================
# floorplan.tcl  Lane outline, macros, pins and scan flops
# ==========================================================================

source flow/dpt_lane/setup.tcl
set stage_input $netlist
source flow/lib/open.tcl
source flow/lib/scan.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

initialize_floorplan -site $site -rows $core_rows -sites $core_sites \
    -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]
source flow/lib/tracks.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Macros sit flush with the core's corners on the row and Metal2 grids, the
# upper pair upright and the lower pair mirrored, so that every pin edge
# faces the band.
set macros [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $macro_master"] { get_full_name $cell }]]
if {[llength $macros] > [llength $macro_slots]} { error "floorplan: [llength $macros] macros for [llength $macro_slots] places" }
set master [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {[$master getWidth] / double($units)}]
set macro_height [expr {[$master getHeight] / double($units)}]
set macro_rows   [expr {int(ceil($macro_height / $row_height))}]

foreach name $macros slot [lrange $macro_slots 0 [expr {[llength $macros] - 1}]] {
    lassign $slot side level orientation
    set x [expr {$side eq "west" ? $core_x0 : floor(($core_x1 - $macro_width) / 0.48) * 0.48}]
    set y [expr {$level eq "south" ? $core_y0 : $core_y1 - $macro_rows * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "floorplan: $name at $x $y $orientation"
}

# Keep-outs: rows stop a halo short of every macro. Row pieces narrower
# than two grid straps are dropped, since no strap would feed their rails.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$strap_tm1_pitch + 1}]

# A gap between the two macros of a row that is narrower than
# macro_channel gets no cells, because its mouth would crowd.
set gap_x0  [expr {$core_x0 + $macro_width}]
set gap_x1  [expr {floor(($core_x1 - $macro_width) / 0.48) * 0.48}]
set band_y0 [expr {$core_y0 + $macro_rows * $row_height}]
set band_y1 [expr {$core_y1 - $macro_rows * $row_height}]
if {$gap_x1 - $gap_x0 < $macro_channel} {
    foreach {y0 y1} [list $core_y0 $band_y0 $band_y1 $core_y1] {
        odb::dbBlockage_create $block [expr {round($gap_x0 * $units)}] [expr {round($y0 * $units)}] \
            [expr {round($gap_x1 * $units)}] [expr {round($y1 * $units)}]
    }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# West edge, centred on the band, one every eight Metal3 tracks
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set y [expr {$band_middle + ([llength $pin_order] - 1) * $pin_pitch / 2}]
set y [expr {round($y / 0.42) * 0.42}]
foreach name $pin_order {
    place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
}
if {$y + $pin_pitch < $band_y0} { error "floorplan: pins run below the band" }

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

# Swapped before the power grid exists, to which new instances would not be
# joined
scan_swap sg13g2_dfrbp_1 sg13g2_sdfrbp_1 scan_en

write_db $build_dir/2_1_floorplan.odb
