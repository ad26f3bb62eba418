# ============================================================================
# targets_late_clock.tcl : three register clock pins behind delay cells
# ============================================================================

# Input for the clock and lane report, which must fail on it. One rx0 capture
# register and one tx0 launch register each get three hold buffers (about
# 180 ps at SS) in front of their clock pins, and one core register gets ten,
# so the core tree, the rx0 tree, the rx0 input hold and the tx0 window all
# miss.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# From an output port back through buffers and inverters to its register
proc register_before {port} {
    set net [[$::block findBTerm $port] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    error "targets_late_clock: no register drives $port"
}

# From an input port forward through buffers and inverters to its register
proc register_after {port} {
    set net [[$::block findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                return $inst
            }
            set net [[$inst findITerm Y] getNet]
            break
        }
    }
    error "targets_late_clock: no register takes $port"
}

proc delay_clock {inst label stages} {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set delay [odb::dbInst_create $::block $::buffer ${label}_delay_$stage]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set next [odb::dbNet_create $::block ${label}_delay_net_$stage]
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $next
        set net $next
    }
    $clock_pin connect $net
    puts "targets_late_clock: [$inst getName] clocked through $stages delay cells"
}

delay_clock [register_before p0_rsp_valid] core 10
delay_clock [register_after {rx0_data[0]}] rx0 3
delay_clock [register_before {tx0_data[0]}] tx0 3
