# ============================================================================
# forward.tcl : forwarded write-lane clocks aimed at their data
# ============================================================================

# Each lane's clock gate is hung on the leaf that clocks most of the lane's
# launch registers and placed among them, so that clock and data share the
# tree up to that leaf. Delay buffers after the gate then bring the clock to
# the pins 12 ps ahead of the median data pin, inside the window of -50 to
# +25 ps that the output delays and uncertainty leave, which is a setup
# slack of 13 ps at that pin. The tree stage loads the slow corner alone,
# since with both corners loaded a generated clock's latency mixes them.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set aim        13.0
set delay_cell BUFx2_ASAP7_75t_R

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

proc port_slack {port_name} {
    set paths [find_timing_paths -to [get_ports $port_name] -path_delay max -corner slow]
    if {![llength $paths]} {
        error "forward: no timed path to $port_name"
    }
    return [get_property [lindex $paths 0] slack]
}

proc median_slack {ports} {
    set slacks {}
    foreach port_name $ports {
        lappend slacks [port_slack $port_name]
    }
    set slacks [lsort -real $slacks]
    return [list [lindex $slacks [expr {[llength $slacks] / 2}]] [lindex $slacks 0] [lindex $slacks end]]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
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

    # One buffer shows what a buffer adds, and the rest follow together.
    estimate_parasitics -placement
    lassign [median_slack $data_ports] slack worst best
    set inserted 0
    lassign [$gate getLocation] gate_x gate_y
    set step 0.0
    while {$slack < $aim - 6.0 && $inserted < 40} {
        if {$step > 1.0} {
            set count [expr {min(40 - $inserted, int(ceil(($aim - $slack) / $step)))}]
        } else {
            set count 1
        }
        for {set index 0} {$index < $count} {incr index} {
            set load_pin "[[$first_load getInst] getName]/[[$first_load getMTerm] getName]"
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $load_pin] \
                -buffer_name tx_clk${lane}_delay$inserted -net_name tx_clk${lane}_delay_net$inserted \
                -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
            # The tool may add a number to the given name, so the new buffer
            # is found as the driver of the load it was put in front of.
            set first_load [[[net_driver [$first_load getNet]] getInst] findITerm A]
            incr inserted
        }
        estimate_parasitics -placement
        set before $slack
        lassign [median_slack $data_ports] slack worst best
        set step [expr {($slack - $before) / $count}]
        if {$step <= 1.0 && $count > 1} {
            break
        }
    }
    puts [format "forward: lane %d setup slack at the pins %.1f ps median, %.1f to %.1f, after %d delay buffers" \
        $lane $slack $worst $best $inserted]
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

