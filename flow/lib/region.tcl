# ==========================================================================
# region.tcl  Placement regions for groups of cells
# ==========================================================================

# Keeps the given instances inside a box in microns. Other cells may still
# enter the box.
proc region_keep {name box insts} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts "region: $name holds [llength $insts] cells in $box"
}

# A strip of the band along a macro's pin edge, depth microns deep, on the
# macro's half of the core. The placer keeps other cells out of a region,
# so the strip is kept shallow.
proc region_beside {macro band depth} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set core  [$block getCoreArea]
    set box   [$macro getBBox]
    lassign $band y0 y1
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
    set middle_y [expr {($y0 + $y1) / 2.0}]
    set west  [expr {([$box xMin] + [$box xMax]) / 2.0 / $units < $middle_x}]
    set north [expr {([$box yMin] + [$box yMax]) / 2.0 / $units > $middle_y}]
    list [expr {$west ? [$core xMin] / $units : $middle_x}] [expr {$north ? $y1 - $depth : $y0}] \
         [expr {$west ? $middle_x : [$core xMax] / $units}] [expr {$north ? $y1 : $y0 + $depth}]
}
