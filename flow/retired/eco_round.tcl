# ============================================================================
# eco_round.tcl : a further timing and slew ECO round on a routed ECO result
# ============================================================================

# The first ECO round (flow/eco.tcl, flow/eco_route.tcl) repairs the route
# stage's database on its extracted parasitics; the routed result then
# reads other figures, since the rerouted nets' wires differ from the
# estimates that the repair worked on (run 012: +5.0 ps of setup before
# routing, -36.0 ps after). This round repairs that routed result in the
# same way. It reads the database and SPEF named by KSCH_ECO_IN and
# KSCH_ECO_SPEF (the SPEF was written from that database before it was
# extracted in its session, flow/eco_figures.tcl), takes its filler cells
# off, and writes KSCH_ECO_OUT with its SDC, for flow/eco_route_round.tcl.
#
# It differs from the first round in three settings, each from sign-off of
# run 012's first round:
# - setup repair keeps a margin of 15 ps in place of 5, since the first
#   round's estimate before routing (+5.0 ps) came out 41 ps worse once
#   routed and extracted (-36.0 ps, the same in sign-off);
# - hold at the read-lane inputs is repaired against the shift mode's
#   minimum input delay (0 ps after the lane clock's mean arrival), the
#   earlier of the two modes' arrivals: sign-off read -7.5 ps of hold at FF
#   in shift on 79 rx1_data paths, which the functional minimum of 120 ps
#   hides from repair (+63 ps in func);
# - slew is split and repaired against 0.30 ns in place of the 0.32 ns
#   limit: sign-off's extraction read 0.3217 ns at FF on eight loads of one
#   net in u_port1 (a BUFx2 driving 104 loads) where the flow's own
#   extraction read none over 0.32 ns. The figures are then counted against
#   0.32 ns again.

foreach name {KSCH_ECO_IN KSCH_ECO_SPEF KSCH_ECO_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco round: $name is not set"
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KSCH_ECO_IN).odb $::env(KSCH_ECO_IN).sdc

set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(KSCH_FLOW_SDC)
set_propagated_clock [all_clocks]

# The session-only exception of the first round, for the same reason
# (flow/eco.tcl).
set_false_path -to [get_ports {tx0_* tx1_*}]

# The read-lane inputs' minimum input delay of the shift mode (its
# constraints, "Ports, by the domain behind them"), for hold repair.
foreach lane {0 1} {
    set_input_delay {*}[at_mean_arrival rx_clk$lane] -min 0 -add_delay \
        [get_ports [list rx${lane}_valid rx${lane}_data*]]
}

source flow/eco_figures.tcl
source flow/eco_nets.tcl

set spef $::env(RESULTS_DIR)/$::env(KSCH_ECO_SPEF)
if {![file exists $spef]} {
    error "eco round: no extracted parasitics $spef"
}
read_spef $spef
eco_figures before

set block [ord::get_db_block]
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

set_max_transition 300 [current_design]
source flow/slew_split.tcl
slew_split $::env(REPORTS_DIR)/$::env(KSCH_ECO_OUT)_split.rpt 8

repair_design -slew_margin 20 -cap_margin 20
set_max_transition 320 [current_design]
repair_timing -setup -setup_margin 15 -sequence "sizeup,swap"
repair_timing -hold -hold_margin 10

source flow/hold_fix.tcl
rename estimate_parasitics eco_estimate_parasitics
proc estimate_parasitics {args} {}
hold_fix 5 60 2
rename estimate_parasitics {}
rename eco_estimate_parasitics estimate_parasitics

eco_figures repaired

set locked {}
dict for {name master} $was_placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco round: [llength $locked] cells locked in place, [expr {[dict size $was_placed] - [llength $locked]}] resized or removed"
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

puts "eco round: [eco_unwire_changed $before] nets to route again"

global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(KSCH_ECO_IN).sdc $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT).sdc
