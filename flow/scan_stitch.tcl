# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# ============================================================================

# Hooks run inside a procedure, so the values its procedures share are global.
global block dbu port_buffer port_gate scan_enable synchronizer_stages

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_chains 18
set port_buffer BUFx2_ASAP7_75t_R
set port_gate   AND2x2_ASAP7_75t_R

# The scan output gates join scan_en's logic behind the buffer that the
# placer put on its port, since the shift mode times scan_en and every port
# meets its logic through a buffer.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan stitch: scan_en has no single port buffer"
}
set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Follows a clock pin back through clock gates, buffers and inverters to the
# clock port that drives it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst  [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    switch $port {
        core_clk { set domain core }
        rx_clk0  { set domain lane0 }
        rx_clk1  { set domain lane1 }
        default  { error "scan stitch: no clock port found for [$inst getName]" }
    }
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A snake through a strip: down its west half, back up its east half, so
# that both ends of the chain lie at the north edge near the scan pins.
proc snake {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half  [expr {[llength $flops] / 2}]
    set down  [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set up    [lsort -integer -increasing -index 1 [lrange $flops $half end]]
    return [lmap flop [concat $down $up] {lindex $flop 2}]
}

# Core flops split into strips of equal count from west to east, one chain
# each. Each lane's flops form one chain of their own clock.
set chains {}
set core_flops [lsort -integer -index 0 [dict get $domains core]]
set per_chain  [expr {double([llength $core_flops]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {int(round($chain * $per_chain))}]
    set last  [expr {int(round(($chain + 1) * $per_chain)) - 1}]
    dict set chains $chain [snake [lrange $core_flops $first $last]]
}
dict set chains 18 [snake [dict get $domains lane0]]
dict set chains 19 [snake [dict get $domains lane1]]

# A chain never ends on a synchronizer stage: its scan output would then be
# a second load on a flop that may go metastable. Such a flop moves back
# until a plain register ends the chain.
set synchronizer_stages {*first_q* *second_q* *stage_q*}

proc is_synchronizer {inst} {
    foreach pattern $::synchronizer_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

foreach chain [dict keys $chains] {
    set flops [dict get $chains $chain]
    set end   [expr {[llength $flops] - 1}]
    set plain $end
    while {$plain >= 0 && [is_synchronizer [lindex $flops $plain]]} {
        incr plain -1
    }
    if {$plain < 0} {
        error "scan stitch: chain $chain holds only synchronizer stages"
    }
    if {$plain != $end} {
        set flop  [lindex $flops $plain]
        set flops [linsert [lreplace $flops $plain $plain] end $flop]
    }
    dict set chains $chain $flops
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has only QN, so each flop shifts the inverse of the one before it.
proc output_net {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$flop getName]_scan_out]
        [$flop findITerm QN] connect $net
    }
    return $net
}

# A buffer by the pin, placed for the legalizer to settle
proc port_buffer {name x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
    set first [lindex $flops 0]
    set last  [lindex $flops end]

    # scan input: through the port's buffer, or one added below the pin
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$scan_in getNet]
    set buffer  ""
    foreach iterm [$in_net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        set box    [$scan_in getBBox]
        set buffer [port_buffer scan_in_buffer_$chain [$box xMin] [expr {[$box yMin] - 2 * $dbu}]]
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm Y] connect [odb::dbNet_create $block scan_in_buffered_$chain]
    }
    [$first findITerm SI] connect [[$buffer findITerm Y] getNet]

    # shift path
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set previous [lindex $flops [expr {$index - 1}]]
        [[lindex $flops $index] findITerm SI] connect [output_net $previous]
    }

    # scan output: an AND gate with scan_en in place of the RTL's tie, so
    # that scan_out stays low in functional mode as the interface states,
    # and a buffer between the gate and the pin, as at every other port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$scan_out getNet]
    set driver   [driver_of $out_net]
    if {$driver ne ""} {
        set old [$driver getInst]
        $driver disconnect
        if {[string match BUF* [[$old getMaster] getName]]} {
            odb::dbInst_destroy $old
        }
    }
    set box  [$scan_out getBBox]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $port_gate] scan_out_gate_$chain]
    $gate setLocation [expr {int([$box xMin])}] [expr {int([$box yMin] - 4 * $dbu)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect [output_net $last]
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect [odb::dbNet_create $block scan_out_gated_$chain]
    set buffer [port_buffer scan_out_buffer_$chain [$box xMin] [expr {[$box yMin] - 2 * $dbu}]]
    [$buffer findITerm A] connect [[$gate findITerm Y] getNet]
    [$buffer findITerm Y] connect $out_net

    puts $report [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
        [$first getName] [$last getName]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]

# ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

global_connect

orfs_write_db $::env(RESULTS_DIR)/3_3_scan_stitch.odb
