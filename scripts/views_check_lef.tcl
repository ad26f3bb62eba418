# ============================================================================
# views_check_lef.tcl : LEF abstract read back against the database
# ============================================================================

set views $::env(KSCH_VIEWS_DIR)
read_lef $::env(KSCH_TECH_LEF)
read_lef $views/ksch.lef

set master [[ord::get_db] findMaster ksch]
if {$master eq "NULL"} {
    error "views_check_lef: ksch.lef holds no macro ksch"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "problem: $text"
}

# ----------------------------------------------------------------------------
# Database figures
# ----------------------------------------------------------------------------

set stream [open $views/check/layout.figures]
set expected {}
foreach line [split [read $stream] "\n"] {
    switch [lindex $line 0] {
        die { lassign [lrange $line 1 end] die_x0 die_y0 die_x1 die_y1 }
        pin { lappend expected [lrange $line 1 end] }
    }
}
close $stream
if {![info exists die_x1] || ![llength $expected]} {
    error "views_check_lef: no die or pins in layout.figures"
}
set width  [format %.3f [expr {$die_x1 - $die_x0}]]
set height [format %.3f [expr {$die_y1 - $die_y0}]]

# ----------------------------------------------------------------------------
# Size and pins
# ----------------------------------------------------------------------------

if {[um [$master getWidth]] != $width || [um [$master getHeight]] != $height} {
    problem "size [um [$master getWidth]] x [um [$master getHeight]], database $width x $height"
}

# Pins as name, use, layer and box, with the database's die origin.
set found {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found [list [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] \
                [format %.3f [expr {[um [$box xMin]] + $die_x0}]] [format %.3f [expr {[um [$box yMin]] + $die_y0}]] \
                [format %.3f [expr {[um [$box xMax]] + $die_x0}]] [format %.3f [expr {[um [$box yMax]] + $die_y0}]]]
        }
    }
}
foreach shape $expected {
    dict set in_database $shape 1
}
foreach shape $found {
    dict set in_lef $shape 1
}
set missing [lmap shape $expected {expr {[dict exists $in_lef $shape] ? [continue] : $shape}}]
set extra   [lmap shape $found {expr {[dict exists $in_database $shape] ? [continue] : $shape}}]
foreach shape [lrange $missing 0 4] {
    problem "pin shape of the database not in the LEF: $shape"
}
foreach shape [lrange $extra 0 4] {
    problem "pin shape of the LEF not in the database: $shape"
}
puts [format "pin shapes: %d in the LEF, %d in the database, %d missing, %d extra" \
    [llength $found] [llength $expected] [llength $missing] [llength $extra]]

# Every signal pin lies on an edge; supply pins only on M9.
set sides {}
foreach shape $found {
    lassign $shape name use layer x0 y0 x1 y1
    if {$use in {POWER GROUND}} {
        if {$layer ne "M9"} {
            problem "supply pin $name on $layer"
        }
        dict incr sides "$name $layer"
        continue
    }
    set side ""
    if {$x0 <= $die_x0} { set side west }
    if {$x1 >= $die_x1} { set side east }
    if {$y0 <= $die_y0} { set side south }
    if {$y1 >= $die_y1} { set side north }
    if {$side eq ""} {
        problem "pin $name not on an edge: $x0 $y0 $x1 $y1"
        continue
    }
    regsub {(_.*|\[.*)$} $name {} group
    dict incr sides "$side $group $layer"
}
puts "pin shapes by edge, group and layer"
foreach key [lsort [dict keys $sides]] {
    puts [format "  %-28s %5d" $key [dict get $sides $key]]
}
foreach supply {VDD VSS} {
    if {![dict exists $sides "$supply M9"]} {
        problem "no $supply pin on M9"
    }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# M1 to M8 are obstructed over the block, M9 nowhere.
set die_area [expr {$width * $height}]
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set area [expr {([um [$box xMax]] - [um [$box xMin]]) * ([um [$box yMax]] - [um [$box yMin]])}]
    dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $die_area : 0.0}]
    puts [format "obstruction %-3s %6.1f%% of the block" $layer [expr {100.0 * $share}]]
    if {$share < 0.99} {
        problem "obstruction on $layer covers [format %.1f [expr {100.0 * $share}]]% of the block"
    }
}
if {[dict exists $covered M9]} {
    problem "an obstruction on M9, where the chip grid lands"
}

if {[llength $problems]} {
    puts "LEF FAIL: [llength $problems]"
    exit 1
}
puts "LEF PASS"
