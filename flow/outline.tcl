# ============================================================================
# outline.tcl : frozen core outline and bands, area report by unit
# ============================================================================

# Hooks run inside a procedure, so the values its procedures share are global.
global block dbu scan_growth

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The scan swap after the floorplan turns DFFHQNx1 (0.2916 um2) into
# SDFHx1 (0.3645 um2), so each flop counts 0.073 um2 more from the start.
set scan_growth      0.073
set channel          6.5
set core_margin      1.08

# ----------------------------------------------------------------------------
# Synthesized area by unit
# ----------------------------------------------------------------------------

proc cell_area {master} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[string match DFF* [$master getName]]} {
        set area [expr {$area + $::scan_growth}]
    }
    return $area
}

set unit_area  {}
set macro_area 0.0
set cell_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [cell_area $master]}]
        continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    set area [cell_area $master]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    set cell_total [expr {$cell_total + $area}]
}

# registers at the east pins, and the one inverter or buffer between
proc east_registers {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {![regexp {^(rx|tx)[01]_} [$bterm getName]]} continue
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set found [$inst getName] [cell_area [$inst getMaster]]
            if {[$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                foreach driver [[$input getNet] getITerms] {
                    if {[$driver isOutputSignal]} {
                        set source [$driver getInst]
                        dict set found [$source getName] [cell_area [$source getMaster]]
                    }
                }
            }
        }
    }
    return $found
}

set phy_area 0.0
foreach area [dict values [east_registers]] {
    set phy_area [expr {$phy_area + $area}]
}

set port_area 0.0
dict for {unit area} $unit_area {
    if {[string match u_port* $unit]} {
        set port_area [expr {$port_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was sized at RTL freeze from the synthesized area of rtl7 at
# 52% utilization and the 1.4 aspect (run 012's floorplan), and is fixed
# here so that a later synthesis cannot move it. The die stays within the
# specification's 35,624 um2.
set width     157.464
set height    220.86

set die_width  [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin \
    [expr {$core_margin + $width}] [expr {$core_margin + $height}]]

# ----------------------------------------------------------------------------
# Bands, west to east
# ----------------------------------------------------------------------------

set wide_master  [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width  [expr {double([$wide_master getWidth]) / $dbu}]
set macro_height [expr {double([$wide_master getHeight]) / $dbu}]

# Band widths from the same synthesis (port band at 55% of its own cells,
# three macro columns with their channels, the PHY band's registers)
set port_width       45.792
set scheduler_width  59.076
set macro_width_band 44.604
set phy_width         7.992
if {abs($port_width + $scheduler_width + $macro_width_band + $phy_width - $width) > 1e-6} {
    error "outline: the bands do not fill the core width"
}

set band_edges [list \
    port      [expr {$core_margin + $port_width}] \
    scheduler [expr {$core_margin + $port_width + $scheduler_width}] \
    macro     [expr {$core_margin + $port_width + $scheduler_width + $macro_width_band}] \
    phy       [expr {$core_margin + $width}]]

# Later steps and the floorplan check read the band edges from the database.
foreach {band edge} $band_edges {
    odb::dbDoubleProperty_create $block ksch_band_$band $edge
}
odb::dbDoubleProperty_create $block ksch_channel $channel

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The write and read data units fill the macro band's channels and the PHY
# band, the rest of the logic goes to the scheduler band.
set lane_area 0.0
foreach unit {u_wdata u_rdata} {
    if {[dict exists $unit_area $unit]} {
        set lane_area [expr {$lane_area + [dict get $unit_area $unit]}]
    }
}
set scheduler_area [expr {$cell_total - $port_area - $lane_area}]
set narrow_area    [expr {2 * double([[[ord::get_db] findMaster fakeregfile_64x64] getWidth]) \
    * [[[ord::get_db] findMaster fakeregfile_64x64] getHeight] / $dbu / $dbu}]
set macro_free     [expr {$macro_width_band * $height - 12 * $macro_width * $macro_height}]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "%-34s %10.1f um2" "cells with scan growth"  $cell_total]
puts $report [format "%-34s %10.1f um2" "macros"                 $macro_area]
puts $report [format "%-34s %10.2f x %.2f um" "core"             $width $height]
puts $report [format "%-34s %10.2f x %.2f um" "die"              $die_width $die_height]
puts $report [format "%-34s %10.1f %%" "utilization at floorplan" \
    [expr {100 * ($cell_total + $macro_area) / ($width * $height)}]]
puts $report [format "%-34s %10.2f um  %7.1f um2  %5.1f %%" "port band" \
    $port_width $port_area [expr {100 * $port_area / ($port_width * $height)}]]
puts $report [format "%-34s %10.2f um  %7.1f um2  %5.1f %%" "scheduler band" $scheduler_width \
    $scheduler_area [expr {100 * ($scheduler_area + $narrow_area) / ($scheduler_width * $height)}]]
puts $report [format "%-34s %10.2f um  %7.1f um2  %5.1f %%" "macro band, free area" $macro_width_band \
    [expr {$lane_area - $phy_area}] [expr {100 * ($lane_area - $phy_area) / $macro_free}]]
puts $report [format "%-34s %10.2f um  %7.1f um2  %5.1f %%" "phy band" \
    $phy_width $phy_area [expr {100 * $phy_area / ($phy_width * $height)}]]
dict for {unit area} $unit_area {
    puts $report [format "  %-32s %10.1f um2" $unit $area]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/outline.txt]
