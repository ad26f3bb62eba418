# ============================================================================
# eco_route.tcl : detailed routing of the ECO's changes, fill and figures
# ============================================================================

# The repaired database (5_4_eco_repaired.odb, flow/eco.tcl) holds the old
# wires of every net whose pins stayed as they were, and guides for the
# nets that lost their wires. The detailed router keeps the old wires and
# routes the rest; with no net left without wires, it is not run. The
# result, 5_5_eco_route.odb, takes the place of the route stage's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_4_eco_repaired.sdc

set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(KSCH_FLOW_SDC)
set_propagated_clock [all_clocks]

# The same session-only exception as in flow/eco.tcl, for the figures.
set_false_path -to [get_ports {tx0_* tx1_*}]

source flow/eco_figures.tcl

set block [ord::get_db_block]

# Nets of pins that stopped an earlier attempt lose their wires first.
source flow/eco_access.tcl
eco_access_unwire $::env(RESULTS_DIR)/5_5_eco_route_access.txt

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco route: $unrouted nets without wires"

if {$unrouted > 0} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
                        -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args
}

if {![design_is_routed]} {
    error "eco route: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_route_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_repaired.sdc $::env(RESULTS_DIR)/5_5_eco_route.sdc

# Figures of the routed result, on the flow's own extraction, after the
# database is written: extraction rewrites its wires (flow/eco_figures.tcl).
eco_extract 5_5_eco_route.spef
eco_figures routed
