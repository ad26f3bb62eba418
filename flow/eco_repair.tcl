# ============================================================================
# eco_repair.tcl : ECO repair of a routed database, changed nets on grt
# ============================================================================

# The repair reads the routed database with its own extraction and judges
# every net that an edit creates or changes on its incremental global
# route, while the nets it leaves alone keep their extracted parasitics.
# Earlier rounds timed their own new nets without any parasitics
# (EST-0027) and missed by 41 and 55 ps once those nets were routed.
#
# OpenROAD's estimate_parasitics -global_routing replaces the parasitics
# of every net, extracted ones too. So after each step the changed nets
# lose their wires and are routed again incrementally, every net is
# estimated from its global route, and the extraction is read again
# without the nets that have no wires.
#
# The forwarded clocks must be timed with the slow corner alone, so the
# script runs three times: KSCH_ECO_STEP=clock with the slow corner trims
# the core_clk insertion, KSCH_ECO_STEP=lanes with the slow corner trims
# the write-lane pins, and KSCH_ECO_STEP=repair with both corners repairs
# slew, setup and hold. Each reads KSCH_ECO_IN with the SPEF KSCH_ECO_SPEF
# and writes KSCH_ECO_OUT, the last for flow/eco_route_round.tcl.

foreach name {KSCH_ECO_IN KSCH_ECO_SPEF KSCH_ECO_OUT KSCH_ECO_STEP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco repair: $name is not set"
    }
}
set step $::env(KSCH_ECO_STEP)
if {$step ni {clock lanes repair}} {
    error "eco repair: KSCH_ECO_STEP is '$step', expected clock, lanes or repair"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KSCH_ECO_IN).odb $::env(KSCH_ECO_IN).sdc

set_dont_use $::env(DONT_USE_CELLS)
source flow/via_rc.tcl
ksch_via_resistance

# Up to run 012 the clock stage's session-only false path to the write-lane
# pins reached its SDC and every later one. The pins' exceptions are taken
# off, and the flow's constraints set their own again.
unset_path_exceptions -to [get_ports {tx0_* tx1_*}]

set ::clock_tree_built 1
source $::env(KSCH_FLOW_SDC)
set_propagated_clock [all_clocks]

if {$step in {clock lanes} && [sta::multi_scene]} {
    error "eco repair: the $step step expects the slow corner alone"
}
if {$step eq "repair" && ![sta::multi_scene]} {
    error "eco repair: the repair step expects both corners"
}

# The write-lane pins are trimmed with the slow corner alone. With both
# corners a forwarded clock's latency mixes them, so the repair step keeps
# them out, as the clock stage's repair does.
if {$step eq "repair"} {
    set_false_path -to [get_ports {tx0_* tx1_*}]
}

source flow/eco_nets.tcl
source flow/grt_layers.tcl

# A cell's threshold-voltage flavours share one layout, so a change of
# flavour alone does not take a net's wires off here. Note that
# replace_cell takes them off all the same (the write-lane trims of run
# 012's second round left 542 nets without wires for 271 swapped cells),
# and those nets are then estimated and routed like the changed ones.
rename eco_net_signature eco_net_signature_masters
proc eco_net_signature {net} {
    return [regsub -all {_75t_(R|L|SL)\M} [eco_net_signature_masters $net] {_75t}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spef  $::env(RESULTS_DIR)/$::env(KSCH_ECO_SPEF)
if {![file exists $spef]} {
    error "eco repair: no extracted parasitics $spef"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Signal nets with two pins or more and no wires: the nets changed since
# the extraction, whose wires an earlier step or round took off.
proc eco_unwired_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# A copy of the extraction without the D_NET sections of the named nets.
# Names are compared without their escapes, since the SPEF and the
# database escape brackets differently.
proc eco_filter_spef {source target drop} {
    set skip_names {}
    foreach name $drop {
        dict set skip_names [string map {\\ {}} $name] 1
    }
    set in  [open $source]
    set out [open $target w]
    fconfigure $in  -buffersize 1048576
    fconfigure $out -buffersize 1048576
    set map     {}
    set section head
    set skip    0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {$section ne "nets"} {
            if {[string match {\*D_NET*} $line]} {
                set section nets
            } else {
                if {$section eq "map" && [regexp {^(\*\d+) (.*)$} $line -> key name]} {
                    dict set map $key [string map {\\ {}} $name]
                } elseif {[string match {\*NAME_MAP*} $line]} {
                    set section map
                }
                puts $out $line
                continue
            }
        }
        if {[string match {\*D_NET*} $line]} {
            set key [lindex [split $line " "] 1]
            set name [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]
            set skip [dict exists $skip_names $name]
            incr dropped $skip
        }
        if {!$skip} {
            puts $out $line
        }
    }
    close $in
    close $out
    return $dropped
}

# Estimates for every net, then the extraction again for the nets that
# kept their wires and, within a step, whose pins are as they were at its
# start (::eco_before). The estimate gives each corner a parasitic set of
# its own name, while read_spef without -name reads into the default set,
# so the extraction is read into each corner's set by name.
proc eco_parasitics {label {source -global_routing}} {
    estimate_parasitics $source
    set unwired [eco_unwired_nets]
    if {[info exists ::eco_before]} {
        foreach net [[ord::get_db_block] getNets] {
            set name [$net getName]
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            if {![dict exists $::eco_before $name]
                || [dict get $::eco_before $name] ne [eco_net_signature $net]} {
                lappend unwired $name
            }
        }
    }
    set kept $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT)_kept.spef
    set dropped [eco_filter_spef $::spef $kept $unwired]
    foreach corner $::env(CORNERS) {
        read_spef -name $corner $kept
    }
    file delete $kept
    puts "eco repair $label: [llength $unwired] nets on estimates ($source),\
          $dropped of them taken out of the extraction"
    eco_estimate_figures $label $unwired
}

# Wire capacitance at the slow corner of the nets on estimates: how many
# have none, and the total.
proc eco_estimate_figures {label names} {
    set empty 0
    set total 0.0
    foreach name $names {
        # A port's net is found by its plain name (scan_in[14]), an
        # internal net of a bus register by its escaped one.
        set failed 1
        foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
            sta::redirect_string_begin
            set failed [catch {report_net -scene slow -digits 4 $candidate} message]
            set text [sta::redirect_string_end]
            if {!$failed} break
        }
        if {$failed} {
            error "eco repair: report_net $name: $message"
        }
        if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
            error "eco repair: no wire capacitance for $name in report_net"
        }
        if {$cap == 0.0} {
            incr empty
        }
        set total [expr {$total + $cap}]
    }
    puts [format "eco repair %s: %d nets on estimates, %d without wire capacitance, %.1f fF of wire at SS" \
              $label [llength $names] $empty $total]
}

# ----------------------------------------------------------------------------
# Figures and legalization
# ----------------------------------------------------------------------------

proc eco_slew_count {corner} {
    set file $::env(REPORTS_DIR)/$::env(KSCH_ECO_OUT)_slew.rpt
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $file
    set stream [open $file]
    set count 0
    foreach line [split [read $stream] "\n"] {
        if {[regexp {\(VIOLATED\)} $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

proc eco_figures {label} {
    foreach corner [expr {[sta::multi_scene] ? {slow fast} : {slow}}] {
        puts "eco repair $label: [eco_slew_count $corner] slew or capacitance violations at $corner"
    }
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
}

proc eco_placed_masters {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set placed [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $placed
}

# Legalize new and resized cells around the locked old ones, take the
# wires off every net changed since the step began and route those again.
# The router writes a congestion report only when edges overflow.
proc eco_settle_placement {placed} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict size $placed] == 0
            || ([dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName])} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc eco_settle {label placed before} {
    eco_settle_placement $placed
    global_connect
    set count [eco_unwire_changed $before]
    unset -nocomplain ::eco_before
    set report $::env(REPORTS_DIR)/$::env(KSCH_ECO_OUT)_congestion_$label.rpt
    file delete -force $report
    global_route -end_incremental -congestion_report_file $report
    if {[file exists $report] && [file size $report] > 0} {
        error "eco repair: global routing overflows after $label ($report)"
    }
    puts "eco repair $label: $count nets routed again"
    eco_parasitics $label
    eco_figures $label
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# One read for both corners left the fast corner other figures than
# sign-off's (32 slew violations at FF against sign-off's 75), so each
# corner reads the extraction into parasitics of its own.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
eco_figures extracted
remove_fillers

# A placement with every cell locked moves nothing and sets up the
# legalizer's grid: without it, insert_buffer stopped with a floating-point
# exception in its search for a legal position (Opendp::pointOffMacro).
eco_settle_placement [dict create]

global_route -start_incremental
eco_parasitics start
eco_figures start

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. The repair reads them again
# on the extraction, so that its hold repair at the ports counts from the
# register that sign-off picks.
if {$step eq "repair"} {
    source $::env(KSCH_FLOW_SDC)
    set_propagated_clock [all_clocks]
    set_false_path -to [get_ports {tx0_* tx1_*}]
    eco_figures reference
}

# ----------------------------------------------------------------------------
# Core clock insertion, slow corner alone
# ----------------------------------------------------------------------------

# The step edits the tree through the database, and the resizer then
# refused the write-lane step's first insertion in the same session on nets
# still waiting for new parasitics (EST-0104, run 022). So the step has a
# session of its own, and the write-lane step starts from its database.
if {$step eq "clock"} {
    set placed [eco_placed_masters]
    set before [eco_signatures]
    source flow/eco_clock.tcl
    eco_settle clock $placed $before
    eco_clock_figures settled
}

# ----------------------------------------------------------------------------
# Write-lane pins, slow corner alone
# ----------------------------------------------------------------------------

# Slack at a port in ps: min for output hold, max for setup.
proc eco_tx_slack {port path_delay} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $path_delay]
    if {![llength $paths]} {
        error "eco repair: no timed $path_delay path to $port"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
        error "eco repair: no $path_delay slack at $port ($slack)"
    }
    return $slack
}

proc eco_tx_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp {^tx[01]_} $name]} {
            lappend ports $name
        }
    }
    return [lsort $ports]
}

# The cell whose output drives the net of a pin, or NULL.
proc eco_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Each pin whose setup or output hold slack is under the margin gets the
# threshold voltage of its delay buffer that leaves
# the larger of the two slacks' minimum. A pin without a delay buffer
# whose hold is short gets one when its setup side has room for it. A
# margin of 10 ps trims every pin near either edge of the window, not only
# the failing ones.
if {$step eq "lanes"} {
    set margin  10.0
    set flavors {R L SL}
    set placed  [eco_placed_masters]
    set before  [eco_signatures]

    # Delay buffers first: the resizer refuses an insertion while cell
    # swaps made outside it wait for new parasitics (EST-0104).
    set inserted 0
    set trims {}
    foreach port [eco_tx_ports] {
        set setup [eco_tx_slack $port max]
        set hold  [eco_tx_slack $port min]
        if {min($setup, $hold) >= $margin} continue

        set output [eco_driver_of [[$block findBTerm $port] getNet]]
        if {$output eq "NULL"} {
            error "eco repair: $port has no driver"
        }
        set delay [eco_driver_of [[$output findITerm A] getNet]]
        if {$delay eq "NULL" || ![string match tx_hold_* [$delay getName]]} {
            if {$hold >= $margin || $setup < 13.0 + $margin} {
                puts [format "eco repair lanes: %s setup %.1f ps, hold %.1f ps, no delay buffer to trim" \
                          $port $setup $hold]
                continue
            }
            set input [$output findITerm A]
            set net   [$input getNet]
            lassign [$output getLocation] x y
            $net setDoNotTouch 0
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[$output getName]/A"] \
                -buffer_name tx_hold_3_$inserted -net_name tx_hold_net_3_$inserted \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            $net setDoNotTouch 1
            [$input getNet] setDoNotTouch 1
            set delay [eco_driver_of [[$output findITerm A] getNet]]
            incr inserted
        }
        lappend trims [list $port $setup $hold [$delay getName]]
    }

    # Flavour trims
    set swapped 0
    foreach trim $trims {
        lassign $trim port setup hold name
        set cell        [get_cells $name]
        set original    [get_property [get_property $cell liberty_cell] name]
        set base        [regsub {_75t_(R|L|SL)$} $original {}]
        set best_master $original
        set best_slack  -1e9
        foreach flavor $flavors {
            set master ${base}_75t_$flavor
            replace_cell $cell [get_lib_cells */$master]
            set trial [expr {min([eco_tx_slack $port max], [eco_tx_slack $port min])}]
            if {$trial > $best_slack} {
                set best_slack  $trial
                set best_master $master
            }
        }
        replace_cell $cell [get_lib_cells */$best_master]
        if {$best_master ne $original} {
            incr swapped
        }
        puts [format "eco repair lanes: %s setup %.1f ps, hold %.1f ps, %s %s to %s, least slack %.1f ps" \
                  $port $setup $hold $name $original $best_master $best_slack]
    }
    puts "eco repair lanes: $inserted delay buffers inserted, $swapped changed flavour"

    set worst_setup 1e9
    set worst_hold  1e9
    foreach port [eco_tx_ports] {
        set worst_setup [expr {min($worst_setup, [eco_tx_slack $port max])}]
        set worst_hold  [expr {min($worst_hold,  [eco_tx_slack $port min])}]
    }
    puts [format "eco repair lanes: worst write-lane setup %.1f ps, output hold %.1f ps, SS" \
              $worst_setup $worst_hold]

    eco_settle lanes $placed $before
}

# ----------------------------------------------------------------------------
# Repair, both corners
# ----------------------------------------------------------------------------

# Splits the loads of each named net into groups of 16 by location
# (flow/slew_split.tcl), with each group's buffer at the load cell nearest
# the group's centre, which lies on a row.
proc eco_split_nets {nets label} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffers 0
    set index 0
    foreach net $nets {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        set part 0
        foreach group [slew_split_groups $loads $::slew_split_group] {
            set pins {}
            set sx 0.0
            set sy 0.0
            foreach load $group {
                set iterm [lindex $load 0]
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set sx [expr {$sx + [lindex $load 1]}]
                set sy [expr {$sy + [lindex $load 2]}]
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            set nearest 1e9
            foreach load $group {
                lassign $load iterm x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $nearest} {
                    set nearest  $distance
                    set location [list $x $y]
                }
            }
            insert_buffer -buffer_cell $::slew_split_cell -load_pins $pins -location $location \
                -buffer_name ${label}_${index}_$part -net_name ${label}_net_${index}_$part
            incr part
            incr buffers
        }
        puts "eco repair: [$net getName], [llength $loads] loads in $part groups"
        incr index
    }
    return $buffers
}

# Signal nets with more than the given number of loads, clock nets and
# nets kept out of repair left aside.
proc eco_large_nets {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $limit} {
            lappend found $net
        }
    }
    return $found
}

proc eco_worst_setup_ps {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

if {$step eq "repair"} {
    source flow/slew_split.tcl
    source flow/hold_fix.tcl

    # The read-lane inputs' minimum input delay of the shift mode, for hold:
    # run 012's sign-off read -7.5 ps in shift on rx1_data paths that the
    # functional minimum of 120 ps hid from repair.
    foreach lane {0 1} {
        set_input_delay {*}[at_mean_arrival rx_clk$lane] -min 0 -add_delay \
            [get_ports [list rx${lane}_valid rx${lane}_data*]]
    }
    eco_figures constrained

    # hold_fix estimates placement parasitics between its rounds, which
    # would replace the extraction; here the steps' own estimates stand.
    rename estimate_parasitics eco_estimate_parasitics
    proc estimate_parasitics {args} {}
    rename eco_parasitics eco_parasitics_steps
    proc eco_parasitics {label {source -global_routing}} {
        rename estimate_parasitics {}
        rename eco_estimate_parasitics estimate_parasitics
        eco_parasitics_steps $label $source
        rename estimate_parasitics eco_estimate_parasitics
        proc estimate_parasitics {args} {}
    }

    # The resizer builds its buffer trees from the global routes, and the
    # routes that the database keeps are those of the round before, which
    # miss pins of cells moved since (EST-0026): repair_design stopped on
    # them (RSZ-0074), also after a full global route. A command that stops
    # so runs again with the changed nets on placement estimates, and the
    # step's settling puts them back on global-route estimates.
    proc eco_resize {label args} {
        if {[catch {{*}$args} message]} {
            if {![string match *RSZ-0074* $message]} {
                error $message
            }
            puts "eco repair $label: $message, again on placement estimates"
            eco_parasitics ${label}_placement -placement
            {*}$args
        }
    }

    set setup_margin 15
    set load_limit   40

    # Slew. Sign-off's extraction read slew 7% above the flow's on one net
    # of 104 loads (0.3217 against 0.30 ns), so nets are split against
    # 0.299 ns and repaired 10% under the 0.32 ns limit. A buffer that
    # repair_design puts in front of a large net drives all of its loads
    # (run 012: a BUFx24 on 136 loads), so every net that the step leaves
    # with more than 40 loads is split as well.
    set placed [eco_placed_masters]
    set before [eco_signatures]
    set ::eco_before $before
    global_route -start_incremental
    set_max_transition 299 [current_design]
    set over {}
    dict for {name pins} [slew_split_violators $::env(REPORTS_DIR)/$::env(KSCH_ECO_OUT)_split.rpt] {
        set net [$block findNet $name]
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads >= 8} {
            lappend over $net
        }
    }
    puts "eco repair slew: [eco_split_nets $over eco_slew] buffers on [llength $over] nets over 0.299 ns"
    set_max_transition 320 [current_design]
    eco_resize slew repair_design -slew_margin 10 -cap_margin 10
    set large {}
    foreach net [eco_large_nets $load_limit] {
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_signature $net]} {
            lappend large $net
        }
    }
    puts "eco repair slew: [eco_split_nets $large eco_fanout] buffers on [llength $large] changed nets over $load_limit loads"
    eco_settle slew $placed $before

    # Setup. The worst path of run 012's second round lost 158.6 ps in the
    # first gate after a BUFx24 with 91 loads, so nets over 40 loads that
    # carry a path under the margin are split before sizing.
    set placed [eco_placed_masters]
    set before [eco_signatures]
    set ::eco_before $before
    global_route -start_incremental
    set large {}
    foreach net [eco_large_nets $load_limit] {
        set worst 1e9
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
        if {$worst < $setup_margin} {
            lappend large $net
        }
    }
    puts "eco repair setup: [eco_split_nets $large eco_setup] buffers on [llength $large] nets over $load_limit loads under the margin"
    eco_resize setup repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -repair_tns 100
    eco_settle setup $placed $before

    # Hold, then a delay buffer at each endpoint that repair leaves.
    set placed [eco_placed_masters]
    set before [eco_signatures]
    set ::eco_before $before
    global_route -start_incremental
    eco_resize hold repair_timing -hold -hold_margin 10
    hold_fix 5 60 1
    eco_settle hold $placed $before

    if {[eco_worst_setup_ps] < $setup_margin} {
        set placed [eco_placed_masters]
        set before [eco_signatures]
        set ::eco_before $before
        global_route -start_incremental
        eco_resize final repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -repair_tns 100
        hold_fix 5 60 1
        eco_settle final $placed $before
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

eco_figures repaired
puts "eco repair: [llength [eco_unwired_nets]] nets without wires for the ECO's routing"

orfs_write_db $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(KSCH_ECO_IN).sdc $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT).sdc
