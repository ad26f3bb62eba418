# ============================================================================
# views_layout.tcl : LEF abstract and netlists of the final database
# ============================================================================

set out $::env(KSCH_VIEWS_OUT)

read_db $::env(KSCH_VIEWS_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every occupied layer is obstructed over the whole block. The M9 straps are
# the supply pins and nothing else is drawn on M9, so the driver takes the
# M9 obstruction out again, where the chip grid lands on those pins.
set start [clock seconds]
write_abstract_lef -bloat_occupied_layers $out/ksch_abstract.lef
puts "views_layout: abstract in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, tap and decap cells have no signal pin and are left out of both
# netlists.
set start [clock seconds]
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/ksch.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/ksch_pg.v
puts "views_layout: netlists in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Figures for the read-back
# ----------------------------------------------------------------------------

# Die size, each pin's layer and box, and the cells in the netlists.
set dbu [$block getDbUnitsPerMicron]
set stream [open $out/check/layout.figures w]
set die [$block getDieArea]
puts $stream [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $stream [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] \
                [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} {
        incr cells
    }
}
puts $stream "cells $cells"
puts $stream "left_out [lsort $physical]"
close $stream
