# ============================================================================
# eco_clock.tcl : core_clk insertion trimmed on the routed tree
# ============================================================================

# The tree builder pads the register tree's root and the clock gates'
# branches with delay buffers (delaybuf_*) against its own estimate of the
# clock gates' tree, before the trees are final. Run 020's register tree
# got two at its root where run 019's got one, and its routed tree's latest
# sink came at 366.0 ps at SS against the specification's 350 ps. This
# step, sourced by the ECO repair's write-lane session, takes off the root
# delay buffers that the ungated registers can spare and then feeds the
# branches of the latest sinks one stage higher. Every trial is timed on
# placement parasitics of the whole tree, as in the clock stage, because a
# moved load also loads the net above it: moving a delay buffer's eight
# leaves at once, judged on the buffer's delay alone, made run 020's latest
# sink later, not earlier. No sink may come before the floor, which keeps
# the skew within 72 ps of the 80 ps allowed once the latest sink is at the
# aim, and the aim leaves 10 ps for the ECO's routing and repair.
set eco_clock_floor 268.0

proc eco_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The tree cells that drive a clock pin, nearest first.
proc eco_clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [eco_clock_driver $net]
        if {$driver eq ""} break
        lappend path $driver
        set input_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set input [$driver findITerm $input_name]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

proc eco_clock_gated {path} {
    foreach inst $path {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The register that drives a port through buffers and inverters.
proc eco_clock_launch_register {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [eco_clock_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Late arrivals at SS of core_clk's register and register-file clock pins.
proc eco_clock_sinks {} {
    set pins [all_registers -clock_pins -edge_triggered -clock core_clk]
    foreach inst [get_cells -quiet -filter "is_memory == 1" *] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_clock]
                && "core_clk" in [lmap item [get_property $pin clocks] {get_name $item}]} {
                lappend pins $pin
            }
        }
    }
    set sinks {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || abs($late) > 1e6} {
            error "eco clock: no arrival of core_clk at [get_full_name $pin]"
        }
        lappend sinks [list [sta::sta_to_db_pin $pin] $late]
    }
    if {![llength $sinks]} {
        error "eco clock: core_clk has no sinks"
    }
    return [lsort -real -index 1 $sinks]
}

proc eco_clock_figures {label} {
    set sinks    [eco_clock_sinks]
    set latest   [lindex $sinks end 1]
    set earliest [lindex $sinks 0 1]
    set pin      [lindex $sinks end 0]
    puts [format "eco clock %s: core_clk insertion %.1f ps (%s/%s), skew %.1f ps over %d sinks, SS" \
              $label $latest [[$pin getInst] getName] [[$pin getMTerm] getName] \
              [expr {$latest - $earliest}] [llength $sinks]]
    return [list $latest [expr {$latest - $earliest}]]
}

proc eco_clock_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "eco clock: no clock arrival at $name"
    }
    return $arrival
}

proc eco_clock_mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc eco_clock_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set block [ord::get_db_block]

# Tree cells above some write-lane launch registers or forwarded clocks but
# not above all of them are left alone, so that each lane's data and its
# forwarded clock keep their relation at the pins, as in the flavour stage
# (flow/eco_vt.tcl).
set lane_any    [dict create]
set lane_common {}
set lane_paths  0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match {tx_clk[01]} $name]} {
        set path [eco_clock_path $bterm]
    } elseif {[string match {tx[01]_*} $name]} {
        set register [eco_clock_launch_register $bterm]
        if {$register eq ""} {
            error "eco clock: no launch register behind $name"
        }
        set path [eco_clock_path [$register findITerm CLK]]
    } else {
        continue
    }
    set names [lmap inst $path {$inst getName}]
    if {$lane_paths == 0} {
        set lane_common $names
    } else {
        set lane_common [lmap cell $lane_common {expr {$cell in $names ? $cell : [continue]}}]
    }
    incr lane_paths
    foreach cell $names {
        dict set lane_any $cell 1
    }
}
if {$lane_paths == 0} {
    error "eco clock: no write-lane pins found"
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
eco_clock_figures estimated

# ----------------------------------------------------------------------------
# Register tree root
# ----------------------------------------------------------------------------

set ungated {}
set root_chain {}
foreach sink [eco_clock_sinks] {
    lassign $sink iterm arrival
    set path [eco_clock_path $iterm]
    if {[eco_clock_gated $path]} continue
    lappend ungated $arrival
    if {![llength $root_chain]} {
        foreach inst [lreverse $path] {
            if {[string match delaybuf_* [$inst getName]]} {
                lappend root_chain $inst
            }
        }
    }
}
set ungated_earliest [tcl::mathfunc::min {*}$ungated]
puts [format "eco clock: ungated %d sinks, %.1f to %.1f ps, mean %.1f ps; %d delay buffers at the register tree's root" \
          [llength $ungated] $ungated_earliest [tcl::mathfunc::max {*}$ungated] [eco_clock_mean $ungated] \
          [llength $root_chain]]
foreach inst $root_chain {
    set name  [$inst getName]
    set loads [eco_clock_loads $inst]
    if {[llength $loads] != 1} break
    set delay [expr {[eco_clock_arrival $name/Y] - [eco_clock_arrival $name/A]}]
    if {$ungated_earliest - $delay < $eco_clock_floor} break
    set load [lindex $loads 0]
    $load disconnect
    $load connect [[$inst findITerm A] getNet]
    set ungated_earliest [expr {$ungated_earliest - $delay}]
    puts [format "eco clock: %s off the register tree's root, %.1f ps" $name $delay]
}
estimate_parasitics -placement
eco_clock_figures root

# ----------------------------------------------------------------------------
# Latest branches one stage higher
# ----------------------------------------------------------------------------

# While the latest sink is over the aim, the cell below each buffer above
# it, root first, is tried on that buffer's input, and the first that
# lowers the insertion stays.
set eco_clock_aim    340.0
set eco_clock_trials 40

proc eco_clock_below {} {
    set below [dict create]
    foreach sink [eco_clock_sinks] {
        lassign $sink iterm arrival
        dict lappend below [[$iterm getInst] getName] $arrival
        foreach inst [eco_clock_path $iterm] {
            dict lappend below [$inst getName] $arrival
        }
    }
    return $below
}

lassign [eco_clock_figures start] latest skew
set trial 0
set moves 0
while {$trial < $eco_clock_trials && $latest > $eco_clock_aim} {
    set sinks [eco_clock_sinks]
    set pin   [lindex $sinks end 0]
    set below [eco_clock_below]
    set path  [lreverse [eco_clock_path $pin]]
    set changed 0
    for {set index 1} {$index < [llength $path] && $trial < $eco_clock_trials} {incr index} {
        set buffer [lindex $path $index]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        if {$index + 1 < [llength $path]} {
            set cell [lindex $path [expr {$index + 1}]]
            set load [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        } else {
            set load $pin
        }
        set load_name [[$load getInst] getName]
        if {[dict exists $lane_any $load_name] && $load_name ni $lane_common} continue
        set name  [$buffer getName]
        set delay [expr {[eco_clock_arrival $name/Y] - [eco_clock_arrival $name/A]}]
        if {[tcl::mathfunc::min {*}[dict get $below $load_name]] - $delay < $eco_clock_floor} continue
        set output [$load getNet]
        set input  [[$buffer findITerm A] getNet]
        $load disconnect
        $load connect $input
        estimate_parasitics -placement
        incr trial
        set trial_sinks [eco_clock_sinks]
        set after    [lindex $trial_sinks end 1]
        set earliest [lindex $trial_sinks 0 1]
        if {$after < $latest - 0.05 && $earliest >= $eco_clock_floor} {
            puts [format "eco clock: %-36s from %-32s to its input, insertion %.1f to %.1f ps, earliest %.1f ps" \
                      $load_name $name $latest $after $earliest]
            set latest  $after
            set changed 1
            incr moves
            break
        }
        puts [format "eco clock: %-36s stays on %-32s insertion %.1f ps, earliest %.1f ps on trial" \
                  $load_name $name $after $earliest]
        $load disconnect
        $load connect $output
    }
    if {!$changed} {
        puts "eco clock: no cell above the latest sink lowers the insertion one stage higher"
        break
    }
}
estimate_parasitics -placement
puts "eco clock: $moves loads moved up in $trial trials"
eco_clock_figures moved

# delay buffers left without loads
set removed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set loaded 0
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
    }
    if {$loaded} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
    incr removed
}
puts "eco clock: $removed delay buffers without loads removed"
