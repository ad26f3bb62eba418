# ============================================================================
# forward.tcl : forwarded write-lane clocks aimed at their data
# ============================================================================

# Each lane's clock gate is hung on the leaf that clocks most of the lane's
# launch registers and placed among them, so that clock and data share the
# tree up to that leaf. Delay buffers after the gate then centre the lane's
# pins in the window of -50 to +25 ps that the output delays and uncertainty
# leave, with equal worst setup and worst hold slack at SS. The tree stage
# loads the slow corner alone, since with both corners loaded a generated
# clock's latency mixes them.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set delay_cell  BUFx2_ASAP7_75t_R
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The register that drives a port through buffers and inverters.
proc launch_register {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Worst setup and worst hold slack over a lane's pins, slow corner.
proc lane_slacks {ports} {
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -to [get_ports $ports] -path_delay $delay -corner slow]
        if {![llength $paths]} {
            error "forward: no timed $delay path to the lane's pins"
        }
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    return $slacks
}

# The cells from a pin's net back to its launch register, register last.
proc pin_path {net} {
    set cells {}
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend cells $inst
        if {[[$inst getMaster] isSequential]} break
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}

# The loads of a launch register's output other than the way to its pin,
# behind one buffer placed at the register. Returns 1 if it moved any.
proc isolate_launch_output {register} {
    set block [ord::get_db_block]
    set output [$register findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        # the port's way out: a buffer or inverter whose output reaches a port
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master] && [reaches_port $inst]} continue
        lappend others $iterm
    }
    if {![llength $others] || (![llength [$net getBTerms]] && [llength $others] == [llength [$net getITerms]] - 1)} {
        return 0
    }
    set name   [$register getName]
    if {[$block findInst ${name}_inside] ne "NULL"} {
        # a register that launches pins of both lanes, seen the second time
        return 0
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_inside]
    set inside [odb::dbNet_create $block ${name}_inside_net]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $inside
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
    lassign [$register getLocation] x y
    place_at $buffer $x $y
    return 1
}

proc reaches_port {inst} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return 0
        }
        set inst $next
    }
    return 0
}

# The register's clock net is a leaf of the free tree when its driver is a
# buffer, not a clock gate.
proc ungated {register} {
    set driver [net_driver [[$register findITerm CLK] getNet]]
    return [expr {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc launch_subtree {lane registers} {
    set block [ord::get_db_block]
    # A register already on the other lane's sub-tree stays there.
    set free {}
    foreach register $registers {
        set clock_net [[$register findITerm CLK] getNet]
        if {[ungated $register] && ![string match tx_launch* [$clock_net getName]]} {
            lappend free $register
        }
    }
    if {![llength $free]} {
        error "forward: lane $lane has no launch register on the free tree"
    }

    # the leaf that clocks most of them, and the net that drives it
    set leaves {}
    foreach register $free {
        dict incr leaves [[[$register findITerm CLK] getNet] getName]
    }
    set leaf ""
    set most 0
    dict for {name count} $leaves {
        if {$count > $most} {
            set leaf $name
            set most $count
        }
    }
    # The sub-tree's root hangs one level above the leaf's own driver, so
    # that its registers sit as deep in the tree as the leaf's registers did.
    set leaf_buffer [[net_driver [$block findNet $leaf]] getInst]
    set parent      [[$leaf_buffer findITerm A] getNet]
    set upper       [net_driver $parent]
    if {$upper ne "" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
        set parent [[[$upper getInst] findITerm A] getNet]
    }

    # groups along the edge (north to south), and their centres
    set placed {}
    foreach register $free {
        lassign [$register getLocation] x y
        lappend placed [list $y $x $register]
    }
    set placed [lsort -integer -index 0 $placed]
    set group_count [expr {max(1, int(round([llength $placed] / 24.0)))}]
    set per_group   [expr {double([llength $placed]) / $group_count}]
    # the tree's own buffers: its first for the root, its second for leaves
    set root_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 1]]

    set root     [odb::dbInst_create $block $root_master tx_launch${lane}_root]
    set root_net [odb::dbNet_create $block tx_launch${lane}_root_net]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $parent
    [$root findITerm Y] connect $root_net

    set x_all 0
    set y_all 0
    for {set group 0} {$group < $group_count} {incr group} {
        set first [expr {int(round($group * $per_group))}]
        set last  [expr {int(round(($group + 1) * $per_group)) - 1}]
        set members [lrange $placed $first $last]
        set x_sum 0
        set y_sum 0
        foreach member $members {
            lassign $member y x
            incr x_sum $x
            incr y_sum $y
        }
        set x_mean [expr {$x_sum / [llength $members]}]
        set y_mean [expr {$y_sum / [llength $members]}]
        incr x_all $x_mean
        incr y_all $y_mean

        set buffer [odb::dbInst_create $block $leaf_master tx_launch${lane}_leaf$group]
        set net    [odb::dbNet_create $block tx_launch${lane}_leaf${group}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $net
        place_at $buffer $x_mean $y_mean
        foreach member $members {
            set clock_pin [[lindex $member 2] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
        }
    }
    place_at $root [expr {$x_all / $group_count}] [expr {$y_all / $group_count}]

    # leaves left without a load go, with their buffers
    set removed 0
    foreach name [dict keys $leaves] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set buffer [[net_driver $net] getInst]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts [format "forward: lane %d sub-tree under %s: %d of %d launch registers on %d leaves, %d emptied leaves removed" \
        $lane [$parent getName] [llength $free] [llength $registers] $group_count $removed]
}

foreach lane {0 1} {

    # ------------------------------------------------------------------------
    # Gate, its output buffer and the launch registers
    # ------------------------------------------------------------------------

    set clock_port [$block findBTerm tx_clk$lane]
    set port_load  [net_driver [$clock_port getNet]]
    set gate       [$port_load getInst]
    while {![string match ICG* [[$gate getMaster] getName]]} {
        set port_load [$gate findITerm A]
        set gate [[net_driver [$port_load getNet]] getInst]
    }
    set first_load [lindex [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] \
        [$gate findITerm GCLK]] 0]

    set registers {}
    set data_ports {}
    foreach bterm [$block getBTerms] {
        if {![string match tx${lane}_* [$bterm getName]]} continue
        set register [launch_register $bterm]
        if {$register eq ""} {
            error "forward: no launch register found for [$bterm getName]"
        }
        lappend registers $register
        lappend data_ports [$bterm getName]
    }

    # ------------------------------------------------------------------------
    # Launch outputs
    # ------------------------------------------------------------------------

    # A launch register whose output also feeds logic inside reached its
    # pin late (tx0_valid and tx1_valid 120 to 160 ps after the lane's data
    # pins on rtl6): those loads move behind a buffer of their own.
    set isolated 0
    foreach register $registers {
        incr isolated [isolate_launch_output $register]
    }
    puts "forward: lane $lane $isolated launch outputs with loads inside put behind a buffer"

    # Placement repair left the lane's pin paths in mixed threshold voltages:
    # on run 012's placement 64 of lane 0's 199 pins came from LVT launch
    # registers and RVT inverters, and reached their pins 23 ps after the
    # SLVT rest at SS, which alone took a third of the window. Every cell
    # from a launch register to its pin takes the SLVT cell of its size.
    set swapped 0
    foreach bterm [$block getBTerms] {
        if {![string match tx${lane}_* [$bterm getName]]} continue
        foreach inst [pin_path [$bterm getNet]] {
            set master_name [[$inst getMaster] getName]
            set fast_name [regsub {_ASAP7_75t_(L|R|SL)$} $master_name _ASAP7_75t_SL]
            if {$fast_name eq $master_name} continue
            set fast [[ord::get_db] findMaster $fast_name]
            if {$fast eq "NULL"} {
                error "forward: no SLVT cell $fast_name for [$inst getName]"
            }
            $inst swapMaster $fast
            incr swapped
        }
    }
    puts "forward: lane $lane $swapped cells between the launch registers and the pins made SLVT"

    # ------------------------------------------------------------------------
    # Launch sub-tree
    # ------------------------------------------------------------------------

    # The tree builder spreads a lane's launch registers over about 13
    # leaves, whose arrivals differ by up to the tree's skew (rtl6: pins
    # -93 to +92 ps around their clocks at SS against a window of 75 ps).
    # The ungated ones move to a sub-tree of their own: one root buffer on
    # the net above the leaf that clocks most of them, and a leaf buffer for
    # each group of about 24 registers taken in order along the east edge.
    # A register behind a clock gate of its own stays where it is.
    launch_subtree $lane $registers

    # ------------------------------------------------------------------------
    # Gate onto the launch leaf
    # ------------------------------------------------------------------------

    set leaves {}
    set x_sum 0
    set y_sum 0
    foreach register $registers {
        dict incr leaves [[[$register findITerm CLK] getNet] getName]
        lassign [$register getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set leaf ""
    set most 0
    dict for {name count} $leaves {
        if {$count > $most} {
            set leaf $name
            set most $count
        }
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $leaf]
    set count [llength $registers]
    $gate setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $gate setPlacementStatus PLACED
    puts [format "forward: lane %d gate %s on %s, which clocks %d of %d launch registers" \
        $lane [$gate getName] $leaf $most $count]

    # ------------------------------------------------------------------------
    # Delay after the gate
    # ------------------------------------------------------------------------

    # Each delay buffer moves the clock later, which adds its delay to the
    # setup slack of every pin and takes it from the hold slack. Buffers go
    # in one at a time, each in the threshold voltage that leaves the larger
    # of the lane's worst setup and worst hold slack at SS, and the last one
    # goes again if it made that margin smaller. The lane's pins are then
    # centred in the window whatever their spread.
    estimate_parasitics -placement
    lassign [lane_slacks $data_ports] setup hold
    set margin [expr {min($setup, $hold)}]
    set inserted 0
    lassign [$gate getLocation] gate_x gate_y
    while {$inserted < 40 && $hold > $setup} {
        set load_pin "[[$first_load getInst] getName]/[[$first_load getMTerm] getName]"
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $load_pin] \
            -buffer_name tx_clk${lane}_delay$inserted -net_name tx_clk${lane}_delay_net$inserted \
            -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
        # The tool may add a number to the given name, so the new buffer is
        # found as the driver of the load it was put in front of.
        set buffer [[net_driver [$first_load getNet]] getInst]
        estimate_parasitics -placement
        set best_master ""
        set best_margin $margin
        foreach master_name $delay_cells {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            lassign [lane_slacks $data_ports] trial_setup trial_hold
            if {min($trial_setup, $trial_hold) > $best_margin} {
                set best_master $master_name
                set best_margin [expr {min($trial_setup, $trial_hold)}]
            }
        }
        if {$best_master eq ""} {
            set input  [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            $first_load disconnect
            $first_load connect $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            lassign [lane_slacks $data_ports] setup hold
            break
        }
        # The next insertion fails on stale parasitics (EST-0104) unless
        # they are estimated again after the swap.
        $buffer swapMaster [[ord::get_db] findMaster $best_master]
        estimate_parasitics -placement
        lassign [lane_slacks $data_ports] setup hold
        set margin [expr {min($setup, $hold)}]
        set first_load [$buffer findITerm A]
        incr inserted
    }
    puts [format "forward: lane %d worst setup slack at the pins %.1f ps, worst hold slack %.1f ps, after %d delay buffers" \
        $lane $setup $hold $inserted]
}

# ----------------------------------------------------------------------------
# Lane data paths kept out of repair
# ----------------------------------------------------------------------------

# With both corners loaded, hold at the write-lane pins is judged against a
# forwarded clock with slow delays, and repair would fill these paths with
# hold buffers that sign-off, one corner at a time, does not ask for.
set kept 0
foreach bterm [$block getBTerms] {
    if {![regexp {^tx[01]_} [$bterm getName]]} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        $net setDoNotTouch 1
        incr kept
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
}
puts "forward: $kept write-lane nets kept out of repair"

