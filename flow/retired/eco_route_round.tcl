# ============================================================================
# eco_route_round.tcl : detailed routing of the ECO's changes, fill, figures
# ============================================================================

# The routing stage of the ECO (flow/eco_repair.tcl): the detailed router
# keeps the wires of every net whose pins stayed as they were and routes
# the rest. It reads
# KSCH_ECO_IN (the repaired database and its SDC), takes off the wires of
# the nets of pins that stopped an earlier attempt (flow/eco_access.tcl),
# and writes KSCH_ECO_OUT with its SDC and, after the database is written,
# its SPEF (flow/eco_figures.tcl).

foreach name {KSCH_ECO_IN KSCH_ECO_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco route round: $name is not set"
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KSCH_ECO_IN).odb $::env(KSCH_ECO_IN).sdc

set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(KSCH_FLOW_SDC)
set_propagated_clock [all_clocks]

# The session-only exception of the clock stage (flow/repair.tcl), for the figures.
set_false_path -to [get_ports {tx0_* tx1_*}]

source flow/eco_figures.tcl

set block [ord::get_db_block]

# Nets of pins that stopped an earlier attempt lose their wires first.
source flow/eco_access.tcl
eco_access_unwire $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT)_access.txt
eco_access_unwire_scan

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco route round: $unrouted nets without wires"

if {$unrouted > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(KSCH_ECO_OUT)_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT)_maze.log -verbose 1
}

if {![design_is_routed]} {
    error "eco route round: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(KSCH_ECO_OUT)_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(KSCH_ECO_IN).sdc $::env(RESULTS_DIR)/$::env(KSCH_ECO_OUT).sdc

eco_extract $::env(KSCH_ECO_OUT).spef
eco_figures routed
