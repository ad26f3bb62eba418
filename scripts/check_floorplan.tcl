# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

read_db $::env(KSCH_CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
# The condition is an expression in the caller's variables.
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc microns {value} { return [expr {double($value) / $::dbu}] }

set core_left  [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_low   [microns [$core yMin]]
set core_high  [microns [$core yMax]]
set middle     [expr {($core_low + $core_high) / 2}]
set core_area  [expr {($core_right - $core_left) * ($core_high - $core_low)}]

# band edges as the floorplan derived them
set edges {}
foreach band {port scheduler macro phy} {
    set property [odb::dbDoubleProperty_find $block ksch_band_$band]
    if {$property eq "NULL"} {
        puts "FAIL  the database has no edge for the $band band"
        exit 1
    }
    dict set edges $band [$property getValue]
}
set channel [[odb::dbDoubleProperty_find $block ksch_channel] getValue]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"} \
    "signals routed on M1 to M7 (MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER))"

set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                incr high_signal
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    incr high_signal
                }
            }
        }
    }
}
check {$high_signal == 0} "no signal wire or pin above M7 ($high_signal found)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set band_cells {port 0.0 scheduler 0.0 macro 0.0 phy 0.0}
set band_macro {port 0.0 scheduler 0.0 macro 0.0 phy 0.0}

proc band_of {x} {
    foreach band {port scheduler macro phy} {
        if {$x <= [dict get $::edges $band]} {
            return $band
        }
    }
    return phy
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set band   [band_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict set band_macro $band [expr {[dict get $band_macro $band] + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        dict set band_cells $band [expr {[dict get $band_cells $band] + $area}]
    }
}

# The outline is sized for 52% with the scan growth counted. Port buffers,
# taps and the scan input buffers add about two points by global placement.
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
check {$utilization >= 50.0 && $utilization <= 56.0} \
    [format "utilization %.1f%% within 50%% to 56%%" $utilization]

# Taps, repair and the clock tree add 7 to 10 points later, and 74% did not
# route on this kit, so no band may pass 65% of its free area now.
set left $core_left
foreach band {port scheduler macro phy} {
    set right [dict get $edges $band]
    set free  [expr {($right - $left) * ($core_high - $core_low) - [dict get $band_macro $band]}]
    set used  [expr {100 * [dict get $band_cells $band] / $free}]
    check {$used <= 65.0} [format "%-9s band %6.1f to %6.1f um at %.1f%% of its free area" \
        $band $left $right $used]
    set left $right
}

# ----------------------------------------------------------------------------
# Macros: bands, lanes, orientation and keep-outs
# ----------------------------------------------------------------------------

# In R0 the M4 pins lie on the west edge, so R0 and MX face west, MY and
# R180 face east.
proc pin_side {orientation} {
    return [expr {$orientation in {R0 MX} ? "west" : "east"}]
}

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    lappend macros [list $name $x0 $y0 $x1 $y1]

    switch -glob -- "$master $name" {
        "fakeregfile_128x64 u_wdata.*" { set role write; set side west; set band macro }
        "fakeregfile_128x64 u_rdata.*" { set role read;  set side east; set band macro }
        "fakeregfile_64x64 *"          { set role table; set side west; set band scheduler }
        default                        { set role unknown; set side none; set band none }
    }
    check {$role ne "unknown"} "$name has a role"
    check {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed"
    check {[pin_side [$inst getOrient]] eq $side} "$name pins face $side ([$inst getOrient])"
    check {[band_of [expr {($x0 + $x1) / 2}]] eq $band} "$name lies in the $band band"
    if {[regexp {lane([01])} $name -> lane]} {
        set in_half [expr {$lane == 0 ? $y0 >= $middle : $y1 <= $middle}]
        check {$in_half} "$name lies in the lane $lane half"
    }
    foreach {gap edge} [list [expr {$y0 - $core_low}] south [expr {$core_high - $y1}] north] {
        check {$gap < 0.3 || $gap >= 14.0} [format "%s is flush with or 14 um from the %s edge (%.2f um)" \
            $name $edge $gap]
    }
    check {$x0 >= $core_left && $x1 <= $core_right && $y0 >= $core_low && $y1 <= $core_high} \
        "$name lies inside the core"
}

# Side by side, macros keep a channel; stacked, they keep one row gap at least.
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $i] a ax0 ay0 ax1 ay1
        lassign [lindex $macros $j] b bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$dx < 0 && $dy < 0} {
            check 0 "$a and $b overlap"
        } elseif {$dy < 0} {
            check {$dx >= 6.0 - 1e-6} [format "%s and %s keep a channel of %.2f um" $a $b $dx]
        }
    }
}

# No row runs under a macro or its halo.
set blocked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {[microns [$box xMin]] < $x1 && [microns [$box xMax]] > $x0 && \
            [microns [$box yMin]] < $y1 && [microns [$box yMax]] > $y0} {
            incr blocked
        }
    }
}
check {$blocked == 0} "no row under a macro ($blocked found)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
        [microns [$box yMax]] [[$box getTechLayer] getName]]
}

set die_left  [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_top   [microns [$die yMax]]

set wrong_side {}
set west_order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend wrong_side "$name unplaced"
        continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1 layer
    switch -regexp -- $name {
        {^p[0-5]_} {
            set expected west
            lappend west_order [list $y0 [string index $name 1] $layer]
        }
        {^(rx|tx)_clk[01]$|^(rx|tx)[01]_} { set expected east }
        default                          { set expected north }
    }
    switch $expected {
        west  { set on_edge [expr {abs($x0 - $die_left) < 1e-3}] }
        east  { set on_edge [expr {abs($x1 - $die_right) < 1e-3}] }
        north { set on_edge [expr {abs($y1 - $die_top) < 1e-3}] }
    }
    if {!$on_edge} {
        lappend wrong_side "$name not on the $expected edge"
    }
    if {$expected eq "east" && [regexp {([01])(_|$)} [string map {clk ""} $name] -> lane]} {
        set centre [expr {($y0 + $y1) / 2}]
        if {($lane == 0) != ($centre > $middle)} {
            lappend wrong_side "$name not in the lane $lane half"
        }
    }
}
check {![llength $wrong_side]} "every pin on its edge ([llength $wrong_side] misplaced: [lrange $wrong_side 0 4])"

# West pins run p0 to p5 from north to south, alternating M4 and M6.
set previous_port 0
set previous_layer ""
set order_faults 0
foreach pin [lsort -real -decreasing -index 0 $west_order] {
    lassign $pin y port layer
    if {$port < $previous_port || $layer eq $previous_layer} {
        incr order_faults
    }
    set previous_port  $port
    set previous_layer $layer
}
check {$order_faults == 0} "west pins from p0 at the north to p5, alternating M4 and M6 ($order_faults faults)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Back through buffers and inverter pairs, to an output pin or a port
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none ""]
}

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [source_of $iterm] kind found
        if {$kind ne "pin"} {
            return $found
        }
        set iterm [[$found getInst] findITerm CLK]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set scan_flops {}
set off_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    }
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        lassign [source_of [$inst findITerm SE]] kind found
        if {$kind ne "port" || $found ne "scan_en"} {
            incr off_enable
        }
    }
}
set plain [llength [lmap inst [$block getInsts] {
    expr {[string match DFF* [[$inst getMaster] getName]] ? 1 : [continue]}
}]]
check {$plain == 0} "every register is a scan flop ($plain plain)"
check {$off_enable == 0} "every scan flop and clock gate takes scan_en ($off_enable do not)"

set synchronizer_stages {*first_q* *second_q* *stage_q*}
set chain_faults {}
for {set chain 0} {$chain < 20} {incr chain} {
    set expected [expr {$chain == 18 ? "rx_clk0" : $chain == 19 ? "rx_clk1" : "core_clk"}]
    set out [$block findBTerm "scan_out\[$chain\]"]
    # walk back from the scan output to the scan input
    set out_net [$out getNet]
    set driver  [driver_of $out_net]
    set length  0
    set last    ""
    while {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set next [[$inst findITerm A] getNet]
        } elseif {[string match AND2* $master] && $length == 0
                  && [source_of [$inst findITerm B]] eq {port scan_en}} {
            # the gate that holds scan_out low in functional mode
            set next [[$inst findITerm A] getNet]
        } elseif {[string match SDFH* $master]} {
            if {$last eq ""} {
                set last [$inst getName]
            }
            if {[dict get $scan_flops [$inst getName]]} {
                lappend chain_faults "chain $chain loops at [$inst getName]"
                break
            }
            dict set scan_flops [$inst getName] 1
            incr length
            if {[clock_port $inst] ne $expected} {
                lappend chain_faults "chain $chain: [$inst getName] not on $expected"
            }
            set next [[$inst findITerm SI] getNet]
        } else {
            lappend chain_faults "chain $chain passes through [$inst getName] ($master)"
            break
        }
        if {$next eq "NULL"} {
            lappend chain_faults "chain $chain is open at [$inst getName]"
            break
        }
        if {[llength [$next getBTerms]]} {
            set start [[lindex [$next getBTerms] 0] getName]
            if {$start ne "scan_in\[$chain\]"} {
                lappend chain_faults "chain $chain starts at $start"
            }
            break
        }
        set driver [driver_of $next]
    }
    if {$length == 0} {
        lappend chain_faults "chain $chain holds no flop"
    }
    foreach pattern $synchronizer_stages {
        if {[string match $pattern $last]} {
            lappend chain_faults "chain $chain ends on synchronizer stage $last"
        }
    }
    puts [format "      chain %2d  %5d flops on %s" $chain $length $expected]
}
set unchained [llength [lmap {name used} $scan_flops {expr {$used ? [continue] : $name}}]]
check {![llength $chain_faults]} "20 chains, each in one domain, from scan_in to scan_out ([lrange $chain_faults 0 4])"
check {$unchained == 0} "every scan flop on a chain ($unchained left out)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
