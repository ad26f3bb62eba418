# ============================================================================
# eco_vt.tcl : threshold-voltage ECO on the routed database
# ============================================================================

# The R, L and SL flavours of a cell share one layout and differ only in
# their implant layers, so a change of flavour keeps every wire and the
# routed database's own extraction stays exact. This stage therefore needs
# no routing, and what it reads here is what sign-off reads. Run 013's
# routed database missed setup by 8.9 ps on three issue-loop endpoints,
# each through several R and L cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_route.odb 5_5_eco_route.sdc

if {![sta::multi_scene]} {
    error "eco vt: both corners must be loaded"
}

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_5_eco_route.spef
if {![file exists $spef]} {
    error "eco vt: no extracted parasitics $spef"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set setup_margin 10.0
set hold_floor   5.0
set max_swaps    300
set report       [open $::env(REPORTS_DIR)/5_6_eco_vt.rpt w]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each clock's reference register, and its distance from the mean arrival
# at each corner. Sign-off times each corner in a session of its own and
# picks the register nearest that corner's mean, while this session holds
# both corners and picks the one nearest both means.
proc eco_vt_reference_figures {label} {
    foreach {clock words} [list core_clk $::core_outside rx_clk0 $::rx_outside(0) rx_clk1 $::rx_outside(1)] {
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} {
            error "eco vt: $clock has no reference register ($words)"
        }
        set pin [lindex $words [expr {$index + 1}]]
        set line [format "eco vt reference %s: %-8s %s" $label $clock [get_full_name $pin]]
        set means    [lindex [::clock_arrival::measure $clock] 2]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        foreach corner $::env(CORNERS) {
            set offset [expr {[dict get $arrivals $clock $corner] - [dict get $means $corner]}]
            append line [format ", %+.2f ps from the mean at %s" [sta::time_sta_ui $offset] $corner]
        }
        puts $line
        puts $::report $line
    }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. They are read after the
# extraction, and again after the clock steps, so that the pick is made on
# the arrivals that sign-off times. Inside a proc the timer reads each
# constraint command's text as a Tcl list to find its line, so no command
# here takes a bracketed argument in braces.
proc eco_vt_constraints {label} {
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(KSCH_FLOW_SDC)]
    set_propagated_clock [all_clocks]

    # The write-lane pins are timed with the slow corner alone
    # (flow/repair.tcl). No cell that this stage changes lies on their paths.
    set lane_outputs [get_ports {tx0_* tx1_*}]
    set_false_path -to $lane_outputs

    # The shift mode's minimum input delay of the read lanes, for hold, as in
    # the repair of flow/eco_repair.tcl.
    foreach lane {0 1} {
        set reference   [at_mean_arrival rx_clk$lane]
        set lane_inputs [get_ports [list rx${lane}_valid rx${lane}_data*]]
        set_input_delay {*}$reference -min 0 -add_delay $lane_inputs
    }
    eco_vt_reference_figures $label
}

eco_vt_constraints routed

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc eco_vt_slew_violations {} {
    set count 0
    set file $::env(REPORTS_DIR)/5_6_eco_vt_slew.rpt
    foreach corner {slow fast} {
        report_check_types -max_slew -max_capacitance -violators -corner $corner > $file
        set stream [open $file]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {\(VIOLATED\)} $line]} {
                incr count
            }
        }
        close $stream
    }
    return $count
}

proc eco_vt_worst {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc eco_vt_unwired {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

proc eco_vt_figures {label} {
    set line [format "eco vt %s: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
                  $label [eco_vt_worst max] [eco_vt_worst min] [eco_vt_slew_violations]]
    puts $line
    puts $::report $line
}

# Endpoints with setup slack under the margin, worst first.
proc eco_vt_short_paths {} {
    return [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $::setup_margin -sort_by_slack]
}

# Setup shortfall against the margin, summed over the endpoints under it.
proc eco_vt_shortfall {} {
    set total 0.0
    foreach path [eco_vt_short_paths] {
        set total [expr {$total + $::setup_margin - [get_property $path slack]}]
    }
    return $total
}

eco_vt_figures routed
set unwired_before [eco_vt_unwired]

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------

# Both corners' libraries hold each master, and either serves the swap.
proc eco_vt_swap {inst master} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

# Faster flavours of a master, fastest first.
proc eco_vt_faster {master} {
    if {![regexp {^(.*_75t_)(R|L|SL)$} $master -> base flavor]} {
        return {}
    }
    return [lmap faster [dict get {R {SL L} L {SL} SL {}} $flavor] {string cat $base $faster}]
}

# Combinational cells of a path with their stage delays, slowest first. The
# launching register and every cell of a clock network are left alone, so
# that no clock arrival changes.
proc eco_vt_path_cells {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set inst   [$pin instance]
            set master [get_property [get_property $inst liberty_cell] name]
            if {![regexp {^(SDF|DFF|DHL|DLL|ICG|fakeregfile)} $master]} {
                lappend cells [list $inst [get_full_name $inst] [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 2 $cells]
}

# Slower flavour of a master, or nothing.
proc eco_vt_slower {master} {
    if {![regexp {^(.*_75t_)(R|L|SL)$} $master -> base flavor]} {
        return ""
    }
    set slower [dict get {SL L L R R {}} $flavor]
    return [expr {$slower eq "" ? "" : [string cat $base $slower]}]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Endpoints under the aim at either corner take a slower flavour on the
# cells of their shortest path, slowest stage first. A change is kept when
# the endpoint's hold rises, the worst hold does not fall and the setup
# shortfall against the margin does not grow.
set hold_aim       3.0
set max_hold_swaps 200

proc eco_vt_hold_paths {} {
    return [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $::hold_aim -sort_by_slack]
}

proc eco_vt_hold_slack {endpoint} {
    return [get_property [lindex [find_timing_paths -to $endpoint -path_delay min] 0] slack]
}

proc eco_vt_hold_step {label} {
    set swaps 0
    set tried [dict create]
    foreach endpoint [lmap path [eco_vt_hold_paths] {get_property $path endpoint}] {
        if {$swaps >= $::max_hold_swaps} break
        set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
        foreach entry [eco_vt_path_cells $path] {
            if {[eco_vt_hold_slack $endpoint] >= $::hold_aim} break
            lassign $entry inst name delay
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set original [get_property [get_property $inst liberty_cell] name]
            set kept     $original
            set master   [eco_vt_slower $original]
            while {$master ne ""} {
                set own       [eco_vt_hold_slack $endpoint]
                set worst     [eco_vt_worst min]
                set shortfall [eco_vt_shortfall]
                eco_vt_swap $inst $master
                if {[eco_vt_hold_slack $endpoint] < $own + 0.05 || [eco_vt_worst min] < $worst - 0.05
                    || [eco_vt_shortfall] > $shortfall + 0.05} {
                    eco_vt_swap $inst $kept
                    break
                }
                set kept   $master
                set master [expr {[eco_vt_hold_slack $endpoint] < $::hold_aim ? [eco_vt_slower $master] : ""}]
            }
            if {$kept ne $original} {
                incr swaps
                set line [format "eco vt hold %s: %-44s %-24s to %-24s hold %.1f ps (%s)" $label \
                              $name $original $kept [eco_vt_hold_slack $endpoint] [get_full_name $endpoint]]
                puts $line
                puts $::report $line
            }
        }
    }
    puts $::report "eco vt hold $label: $swaps cells changed flavour on hold paths"
    eco_vt_figures "hold $label"

    # A later step may not take hold under the floor, or under the hold that
    # this step leaves where that is lower. A miss left here is for sign-off
    # to report.
    set worst [eco_vt_worst min]
    set ::hold_floor [expr {min($::hold_floor, $worst)}]
    if {$worst < 0.0} {
        set line [format "eco vt hold %s: hold misses by %.1f ps after the hold step" $label [expr {-$worst}]]
        puts $line
        puts $::report $line
    }
}

eco_vt_hold_step routed

# Worst setup that a later step may leave: the setup step's own result.
proc eco_vt_worst_setup_floor {} {
    return [expr {min($::setup_margin, $::setup_after) - 0.05}]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Paths are found again at each endpoint, since a swap updates the timing
# and the timer drops the paths that it found before.
set swaps 0
set tried [dict create]
for {set pass 1} {$pass <= 4 && $swaps < $max_swaps} {incr pass} {
    set endpoints [lmap path [eco_vt_short_paths] {get_property $path endpoint}]
    if {![llength $endpoints]} break
    puts "eco vt pass $pass: [llength $endpoints] endpoints under $setup_margin ps"
    set changed 0
    foreach endpoint $endpoints {
        set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
        if {[get_property $path slack] >= $setup_margin} continue
        foreach entry [eco_vt_path_cells $path] {
            lassign $entry inst name delay
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set original [get_property [get_property $inst liberty_cell] name]
            set before   [eco_vt_shortfall]
            set kept     $original
            foreach master [eco_vt_faster $original] {
                eco_vt_swap $inst $master
                if {[eco_vt_worst min] >= $::hold_floor && [eco_vt_shortfall] < $before - 0.05} {
                    set kept $master
                    break
                }
                eco_vt_swap $inst $original
            }
            if {$kept ne $original} {
                incr swaps
                incr changed
                set line [format "eco vt: %-44s %-24s to %-24s stage %5.1f ps, shortfall %.1f to %.1f ps (%s)" \
                              $name $original $kept $delay $before [eco_vt_shortfall] [get_full_name $endpoint]]
                puts $line
                puts $report $line
            }
        }
    }
    if {!$changed} break
}
puts $report "eco vt: $swaps cells changed flavour on setup paths"
set setup_after [eco_vt_worst max]
eco_vt_figures setup

# ----------------------------------------------------------------------------
# Core clock insertion
# ----------------------------------------------------------------------------

# Run 018's core_clk insertion came out at 352.7 ps at SS against the
# specification's 350 ps, 7.7 ps over run 013's on another placement of the
# same netlist. Its latest sinks sat behind an RVT clock gate of the RTL.
# Where the latest sink is over the aim, the cells above it take a faster
# flavour, root first. A cell on the clock path of some write-lane launch
# registers or forwarded clocks but not of all launch registers is left
# alone, so that each lane's data and its forwarded clock keep their
# relation at the pins, which this stage does not time.
set insertion_aim 345.0
set skew_aim      76.0

proc eco_vt_core_sinks {} {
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
        if {![string is double -strict $late]} {
            error "eco vt: no arrival of core_clk at [get_full_name $pin]"
        }
        lappend sinks [list $pin $late]
    }
    return [lsort -real -index 1 $sinks]
}

# The tree cells that drive a clock pin, nearest first.
proc eco_vt_clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach item [$net getITerms] {
            if {[$item isOutputSignal]} {
                set driver [$item getInst]
            }
        }
        if {$driver eq ""} break
        lappend path $driver
        set input_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set input [$driver findITerm $input_name]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

# The register that drives a port through buffers and inverters.
proc eco_vt_launch_register {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach item [$net getITerms] {
            if {[$item isOutputSignal]} {
                set driver [$item getInst]
            }
        }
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

proc eco_vt_insertion_figures {label} {
    set sinks [eco_vt_core_sinks]
    set line [format "eco vt core_clk %s: insertion %.1f ps (%s), skew %.1f ps" $label \
                  [lindex $sinks end 1] [get_full_name [lindex $sinks end 0]] \
                  [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]]
    puts $line
    puts $::report $line
    return [list [lindex $sinks end 1] [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]]
}

# tree cells of every write-lane launch register, and of any lane pin
set lane_registers 0
set lane_common    ""
set lane_any       [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {tx[01]_*} $name] && ![string match {tx_clk[01]} $name]} continue
    if {[string match {tx_clk*} $name]} {
        set path [lmap inst [eco_vt_clock_path $bterm] {$inst getName}]
    } else {
        set register [eco_vt_launch_register $bterm]
        if {$register eq ""} {
            error "eco vt: no launch register behind $name"
        }
        set path [lmap inst [eco_vt_clock_path [$register findITerm CLK]] {$inst getName}]
        if {$lane_registers == 0} {
            set lane_common $path
        } else {
            set lane_common [lmap cell $lane_common {expr {$cell in $path ? $cell : [continue]}}]
        }
        incr lane_registers
    }
    foreach cell $path {
        dict set lane_any $cell 1
    }
}
puts $report "eco vt core_clk: [llength $lane_common] tree cells clock all $lane_registers write-lane launch registers, [dict size $lane_any] clock some lane pins"

# Several branches can share the latest arrival, so a change is kept when
# the latest sink's own arrival falls and the insertion does not rise.
lassign [eco_vt_insertion_figures routed] insertion skew
for {set step 0} {$step < 40 && $insertion > $insertion_aim} {incr step} {
    set latest_pin [lindex [eco_vt_core_sinks] end 0]
    set latest     [sta::sta_to_db_pin $latest_pin]
    set own        [get_property $latest_pin arrival_max_rise]
    set changed 0
    foreach inst [lreverse [eco_vt_clock_path $latest]] {
        if {[dict exists $lane_any [$inst getName]] && [$inst getName] ni $lane_common} continue
        set sta_inst [get_cells [$inst getName]]
        set original [get_property [get_property $sta_inst liberty_cell] name]
        foreach master [eco_vt_faster $original] {
            eco_vt_swap $sta_inst $master
            lassign [eco_vt_insertion_figures "try [$inst getName] $master"] after after_skew
            set own_after [get_property $latest_pin arrival_max_rise]
            if {$own_after < $own - 0.05 && $after <= $insertion && $after_skew <= $skew_aim
                && [eco_vt_worst min] >= $hold_floor && [eco_vt_worst max] >= [eco_vt_worst_setup_floor]} {
                set line [format "eco vt core_clk: %-32s %-22s to %-22s insertion %.1f to %.1f ps" \
                              [$inst getName] $original $master $insertion $after]
                puts $line
                puts $report $line
                set insertion $after
                set changed 1
                break
            }
            eco_vt_swap $sta_inst $original
        }
        if {$changed} break
    }
    if {!$changed} {
        puts $report "eco vt core_clk: no faster flavour above the latest sink lowers its arrival"
        break
    }
}
eco_vt_insertion_figures final
eco_vt_figures insertion

# ----------------------------------------------------------------------------
# Read-lane capture clocks
# ----------------------------------------------------------------------------

# Run 013's lane 0 spread was 25.7 ps at SS against the specification's
# 25 ps: each register-file write clock has a buffer of its own on a long
# wire and arrives last, about 102 ps, while the capture registers of the
# two leaves nearest the root arrive first, about 78 ps. Those register
# leaves take a slower flavour, so that the spread is kept 3 ps under the
# target.
set spread_aim 22.0

# Late arrival of the rising edge at every sink of a lane clock, with the
# register files' write clocks.
proc eco_vt_lane_sinks {clock} {
    set pins [all_registers -clock_pins -edge_triggered -clock $clock]
    foreach inst [get_cells -quiet -filter "is_memory == 1" *] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_clock]
                && $clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
                lappend pins $pin
            }
        }
    }
    set sinks {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late]} {
            error "eco vt: no arrival of $clock at [get_full_name $pin]"
        }
        lappend sinks [list $pin $late]
    }
    return [lsort -real -index 1 $sinks]
}

proc eco_vt_spread {clock} {
    set sinks [eco_vt_lane_sinks $clock]
    return [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]
}

foreach lane {0 1} {
    set clock rx_clk$lane
    set start [eco_vt_spread $clock]
    set line  [format "eco vt %s: spread %.1f ps" $clock $start]
    puts $line
    puts $report $line
    for {set step 0} {$step < 8 && [eco_vt_spread $clock] > $spread_aim} {incr step} {
        set earliest [lindex [eco_vt_lane_sinks $clock] 0 0]
        set net      [get_nets -of_objects $earliest]
        set driver   [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        set inst     [$driver instance]
        set original [get_property [get_property $inst liberty_cell] name]
        set master   [eco_vt_slower $original]
        if {$master eq "" || ![string match BUF* $original]} {
            puts "eco vt $clock: earliest sink [get_full_name $earliest] behind $original, no slower flavour"
            break
        }
        set before [eco_vt_spread $clock]
        eco_vt_swap $inst $master
        set after [eco_vt_spread $clock]
        if {$after >= $before - 0.05 || [eco_vt_worst min] < $hold_floor || [eco_vt_worst max] < [eco_vt_worst_setup_floor]} {
            eco_vt_swap $inst $original
            puts [format "eco vt %s: %s to %s kept out, spread %.1f ps, hold %.1f ps" \
                      $clock [get_full_name $inst] $master $after [eco_vt_worst min]]
            break
        }
        set line [format "eco vt %s: %-28s %-22s to %-22s spread %.1f to %.1f ps" \
                      $clock [get_full_name $inst] $original $master $before $after]
        puts $line
        puts $report $line
    }
}
eco_vt_figures lanes

# ----------------------------------------------------------------------------
# Constraints again
# ----------------------------------------------------------------------------

# The insertion and spread steps move clock arrivals, and with them the
# mean that the port budgets count from. The constraints are read again so
# that the reference register is picked on the arrivals that sign-off
# times, and the hold step runs again against it. The setup floor of the
# later steps follows the new reading.
eco_vt_constraints clocks
eco_vt_figures clocks
eco_vt_hold_step clocks
set setup_after [expr {min($setup_after, [eco_vt_worst max])}]

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# Pins over their slew or capacitance limit at either corner, by name.
proc eco_vt_slew_pins {} {
    set names {}
    set file $::env(REPORTS_DIR)/5_6_eco_vt_slew.rpt
    foreach corner {slow fast} {
        report_check_types -max_slew -max_capacitance -violators -corner $corner > $file
        set stream [open $file]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
                lappend names $name
            }
        }
        close $stream
    }
    return [lsort -unique $names]
}

# The report prints bus bits with or without escapes.
proc eco_vt_find_pin {name} {
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
        set pin [get_pins -quiet $pattern]
        if {[llength $pin] == 1} {
            return $pin
        }
    }
    error "eco vt: pin $name of the slew report not found"
}

# The driver of each such pin's net takes a faster flavour, which has the
# stronger output, and keeps it when the violations fall and setup and hold
# keep their floors. The wires stay as they are.
foreach name [eco_vt_slew_pins] {
    if {[string first / $name] < 0} {
        puts "eco vt slew: port $name left alone"
        continue
    }
    set pin      [eco_vt_find_pin $name]
    set net      [get_nets -of_objects $pin]
    set driver   [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
        puts "eco vt slew: $name has no driving pin, left alone"
        continue
    }
    set inst     [$driver instance]
    set original [get_property [get_property $inst liberty_cell] name]
    set before   [eco_vt_slew_violations]
    set kept     $original
    foreach master [eco_vt_faster $original] {
        eco_vt_swap $inst $master
        if {[eco_vt_slew_violations] < $before && [eco_vt_worst min] >= $hold_floor
            && [eco_vt_worst max] >= [eco_vt_worst_setup_floor]} {
            set kept $master
            break
        }
        eco_vt_swap $inst $original
    }
    set line [format "eco vt slew: %-28s driver %-28s %-22s to %-22s violations %d to %d" \
                  $name [get_full_name $inst] $original $kept $before [eco_vt_slew_violations]]
    puts $line
    puts $report $line
}
eco_vt_figures slew

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# A flavour change must leave every wire in place.
set unwired_after [eco_vt_unwired]
if {$unwired_after != $unwired_before} {
    error "eco vt: $unwired_after nets without wires after the changes, $unwired_before before"
}
if {[eco_vt_worst min] < $hold_floor} {
    error "eco vt: hold [eco_vt_worst min] ps under the floor of $hold_floor ps"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_6_eco_vt.odb
file copy -force $::env(RESULTS_DIR)/5_5_eco_route.sdc $::env(RESULTS_DIR)/5_6_eco_vt.sdc
