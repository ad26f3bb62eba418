# ============================================================================
# repair.tcl : setup and hold repair on the built tree, both corners loaded
# ============================================================================

# The tree stage runs with the slow corner alone, so that the forwarded
# write-lane clocks are aimed on delays of one corner (flow/forward.tcl).
# This step loads its database with both corners and repairs setup at SS and
# hold at FF. Its database becomes the clock stage's result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(KSCH_FLOW_SDC)
set_propagated_clock [all_clocks]

# The stage's SDC is written before the session's own exceptions below, so
# that every later stage times the write-lane pins.
orfs_write_sdc $::env(RESULTS_DIR)/4_2_repair.sdc

# The write-lane pins are left out of this session's repair. With both
# corners loaded a forwarded clock's latency mixes them, so the pins read
# hundreds of ps off, and repair would spend itself on paths whose nets are
# kept out of repair anyway (flow/forward.tcl). The forwarded clocks were
# aimed with the slow corner alone, and sign-off times these pins one corner
# at a time. This exception belongs to this session only.
set_false_path -to [get_ports {tx0_* tx1_*}]

estimate_parasitics -placement

# Slew and capacitance with a margin, since the tree stage adds buffers and
# the routed wires load the nets more than the placement estimate: run 008
# read 67 pins over the slew limit at SS after routing. On rtl7's tree stage
# this inserted 26 buffers in 15 nets in 42 s.
repair_design -slew_margin 20 -cap_margin 20

repair_timing_helper

# Hold endpoints left by repair get delay buffers at their pins
# (flow/hold_fix.tcl). On rtl6's clock-stage database this took the worst
# hold from -44.7 to -14.6 ps with 1,060 buffers in two rounds.
source flow/hold_fix.tcl
hold_fix 10 60 4

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_2_repair.odb
