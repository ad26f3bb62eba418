# ============================================================================
# eco_tx_hold.tcl : delay at the write-lane data pins that miss output hold
# ============================================================================

# Sign-off of run 012's first ECO round read output hold at SS down to
# -8.4 ps on 133 write-lane pins (tx1_data[86]), while the same pins had
# 30 to 35 ps of setup slack left in the window: their data leaves too
# early against the forwarded clock, and the window has room to delay it.
# The repair stages keep these paths out (flow/forward.tcl, flow/eco.tcl),
# since with both corners loaded a forwarded clock's latency mixes them.
# So this step runs with the slow corner alone, as the clock stage does,
# and puts delay buffers in front of the output buffer of each write-lane
# data pin whose output hold slack is under the margin, while its setup
# slack leaves the buffer's delay and the margin; a second buffer goes in
# where one was not enough. The nets so changed are kept out of repair as
# before, and lose their wires for the ECO round's routing.
#
# It reads KSCH_ECO_IN with the SPEF KSCH_ECO_SPEF and writes KSCH_ECO_OUT.

foreach name {KSCH_ECO_IN KSCH_ECO_SPEF KSCH_ECO_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco tx hold: $name is not set"
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KSCH_ECO_IN).odb $::env(KSCH_ECO_IN).sdc

set_dont_use $::env(DONT_USE_CELLS)

# The clock stage's repair session writes its SDC after setting its
# session-only false path to the write-lane pins (flow/repair.tcl), so that
# exception reaches the SDC of every later stage. It is taken off here, with
# the pins' multicycle paths, which the flow's constraints then set again.
unset_path_exceptions -to [get_ports {tx0_* tx1_*}]

set ::clock_tree_built 1
source $::env(KSCH_FLOW_SDC)
set_propagated_clock [all_clocks]

if {[sta::multi_scene]} {
    error "eco tx hold: expected the slow corner alone, found several"
}

source flow/eco_nets.tcl

set spef $::env(RESULTS_DIR)/$::env(KSCH_ECO_SPEF)
if {![file exists $spef]} {
    error "eco tx hold: no extracted parasitics $spef"
}
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set margin 5.0
set cell   BUFx2_ASAP7_75t_R

remove_fillers
set before [eco_signatures]
set was_placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set was_placed [$inst getName] [[$inst getMaster] getName]
    }
}

source flow/grt_layers.tcl
global_route -start_incremental

# Slack at a port, in the SDC's unit (ps): min for output hold, max for setup.
proc tx_slack {port path_delay} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $path_delay]
    if {![llength $paths]} {
        error "eco tx hold: no timed $path_delay path to $port"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
        error "eco tx hold: no $path_delay slack at $port ($slack)"
    }
    return $slack
}

# The write-lane data and command pins, without the forwarded clocks.
proc tx_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp {^tx[01]_} $name] && ![regexp {^tx_clk} $name]} {
            lappend ports $name
        }
    }
    return [lsort $ports]
}

# The input pin of the cell that drives a port.
proc tx_port_driver_input {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                error "eco tx hold: the driver of $port, [$inst getName], has no input A"
            }
            return $input
        }
    }
    error "eco tx hold: $port has no driver"
}

set inserted 0
for {set round 1} {$round <= 2} {incr round} {
    set fixed 0
    set short 0
    set under 0
    foreach port [tx_ports] {
        set hold  [tx_slack $port min]
        if {$hold >= $margin} continue
        incr under
        set setup [tx_slack $port max]
        # a buffer adds about 13 ps at SS; the setup side must keep the margin
        if {$setup < 13.0 + $margin} {
            incr short
            puts [format "eco tx hold: %s hold %.1f ps, setup %.1f ps, no room" $port $hold $setup]
            continue
        }
        set input [tx_port_driver_input $port]
        set net   [$input getNet]
        set pin   [get_pins "[[$input getInst] getName]/A"]
        lassign [[$input getInst] getLocation] x y
        $net setDoNotTouch 0
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -buffer_name tx_hold_${round}_$inserted -net_name tx_hold_net_${round}_$inserted \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        $net setDoNotTouch 1
        [$input getNet] setDoNotTouch 1
        puts [format "eco tx hold: %s hold %.1f ps, setup %.1f ps, buffer %d" $port $hold $setup $inserted]
        incr inserted
        incr fixed
    }
    puts "eco tx hold: round $round, $under pins under $margin ps, $fixed buffers, $short without room"
    if {$fixed == 0} break
}

set under 0
set worst 1e9
foreach port [tx_ports] {
    set hold [tx_slack $port min]
    set worst [expr {min($worst, $hold)}]
    if {$hold < $margin} { incr under }
}
puts [format "eco tx hold: %d buffers in all; %d pins under %.0f ps left, worst output hold %.1f ps (new nets without parasitics)" \
    $inserted $under $margin $worst]

set locked {}
dict for {name master} $was_placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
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
global_connect

puts "eco tx hold: [eco_unwire_changed $before] nets to route again"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(KSCH_ECO_IN).sdc $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT).sdc
