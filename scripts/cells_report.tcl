# ============================================================================
# cells_report.tcl : SLVT share and utilization of a database
# ============================================================================

set stage $::env(KSCH_TARGET_STAGE)
set edit  $::env(KSCH_TARGET_EDIT)
if {$stage ni {floorplan layout}} {
    error "cells_report: stage must be floorplan or layout, not $stage"
}

read_db $::env(KSCH_TARGET_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The bad inputs of these checks are edits of the database in memory.
if {$edit ne ""} {
    source $edit
}

set report  [open $::env(KSCH_TARGET_REPORT) w]
set results [open $::env(KSCH_TARGET_RESULTS) w]

proc record {key limit measured verdict text} {
    puts $::results [format "RESULT %-28s %-10s %-10s %-6s %s" "${key}_$::stage" $limit $measured $verdict $text]
}

proc judge {passed} {
    return [expr {$passed ? "PASS" : "FAIL"}]
}

puts $report "cells and utilization of ksch at the $stage"
puts $report "database    $::env(KSCH_TARGET_ODB)"
if {$edit ne ""} {
    puts $report "edited by   $edit"
}

# ----------------------------------------------------------------------------
# Cells by class and threshold
# ----------------------------------------------------------------------------

# Fill, decap, well taps, end caps and antenna diodes carry no logic and are
# left out of the cell count and of the cell area.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set cells         0
set cell_area     0.0
set macros        0
set macro_area    0.0
set excluded      {}
set excluded_area 0.0
set threshold_count {L 0 R 0 SL 0 other 0}
set threshold_area  {L 0.0 R 0.0 SL 0.0 other 0.0}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$type in $physical_types} {
        dict incr excluded "$type [regsub {_ASAP7_75t_\w+$} $name {}]"
        set excluded_area [expr {$excluded_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_(L|R|SL)$} $name -> threshold]} {
        set threshold other
    }
    dict incr threshold_count $threshold
    dict set threshold_area $threshold [expr {[dict get $threshold_area $threshold] + $area}]
}

puts $report "\n[string repeat - 76]\ncells\n[string repeat - 76]"
puts $report [format "%-28s %8s %12s" "" count "area (um2)"]
puts $report [format "%-28s %8d %12.1f" "standard cells" $cells $cell_area]
puts $report [format "%-28s %8d %12.1f" "register files" $macros $macro_area]
puts $report "left out, physical only"
foreach key [lsort [dict keys $excluded]] {
    puts $report [format "  %-26s %8d" $key [dict get $excluded $key]]
}
puts $report [format "  %-26s %8d %12.1f" total [tcl::mathop::+ 0 {*}[dict values $excluded]] $excluded_area]

puts $report "\nstandard cells by threshold"
puts $report [format "%-28s %8s %8s %12s %8s" "" count share "area (um2)" share]
foreach threshold {L R SL other} {
    set count [dict get $threshold_count $threshold]
    set area  [dict get $threshold_area $threshold]
    puts $report [format "%-28s %8d %7.2f%% %12.1f %7.2f%%" $threshold $count \
        [expr {$cells ? 100.0 * $count / $cells : 0}] $area [expr {$cells ? 100.0 * $area / $cell_area : 0}]]
}

if {$cells == 0} {
    record slvt_share <=28.0 none FAIL "no standard cell found"
} else {
    set share [expr {100.0 * [dict get $threshold_count SL] / $cells}]
    set verdict [expr {$stage eq "layout" ? [judge [expr {$share <= 28.0}]] : "FIGURE"}]
    record slvt_share <=28.0 [format %.2f $share] $verdict \
        "SLVT share of $cells standard cells, [dict get $threshold_count SL] of them SLVT"
}
if {[dict get $threshold_count other]} {
    record threshold_names ==0 [dict get $threshold_count other] FAIL "standard cells of no known threshold"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]

puts $report "\n[string repeat - 76]\nutilization\n[string repeat - 76]"
puts $report [format "core %.2f x %.2f um, %.1f um2, %.1f um2 without the register files" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area $free_area]

if {$core_area <= 0 || $free_area <= 0} {
    record utilization - none FAIL "the database has no core area"
    close $report
    close $results
    exit
}

set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_share  [expr {100.0 * $cell_area / $free_area}]
puts $report [format "%-44s %6.2f%%" "cells and register files over the core" $with_macros]
puts $report [format "%-44s %6.2f%%" "cells over the core without register files" $free_share]
puts $report [format "%-44s %6.2f%%" "the same with the physical-only cells" \
    [expr {100.0 * ($cell_area + $excluded_area) / $free_area}]]

# The outline is sized for 52% of cells and register files, counting each
# flop at its scan size, and its sides are rounded up to the site and to a
# row pair, which takes up to 0.2 point off. The floorplan stage then adds a
# tie cell per tied pin, about 0.2 point, which the sizing does not count.
# Half a point either way covers both and still catches an outline sized
# from the wrong area, since 1% of width moves the figure by one point.
if {$stage eq "floorplan"} {
    set low  51.5
    set high 52.5
    record utilization $low-$high [format %.2f $with_macros] \
        [judge [expr {$with_macros >= $low && $with_macros <= $high}]] \
        "cells and register files over the core, specification 52%"
} else {
    record utilization - [format %.2f $with_macros] FIGURE "cells and register files over the core"
    record utilization_free - [format %.2f $free_share] FIGURE "cells over the core without register files"
}

close $report
close $results
puts [exec cat $::env(KSCH_TARGET_REPORT)]
