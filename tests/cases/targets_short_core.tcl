# ============================================================================
# targets_short_core.tcl : floorplan with the core cut by 40 rows
# ============================================================================

# Input for the utilization check at the floorplan, which must fail on it.
# The core loses its top 40 rows (10.8 um), as an outline sized 5% short
# would, and the utilization rises by about 2.7 points.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set row    [lindex [$block getRows] 0]
set height [[$row getSite] getHeight]
set top    [expr {[$core yMax] - 40 * $height}]

$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "targets_short_core: core top moved down by 40 rows, $removed row segments removed"
