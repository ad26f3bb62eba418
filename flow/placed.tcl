# ============================================================================
# placed.tcl : timing and drop reports after detailed placement
# ============================================================================

# ----------------------------------------------------------------------------
# Setup repair on placement parasitics
# ----------------------------------------------------------------------------

# Placement of rtl7 with the committed synthesis (run 010d) read -136.6 ps on
# one endpoint, the queue's walk index into port 1's registered read-out
# condition, over two long nets that no buffer split before the tree stage;
# the next endpoint read -17.6 ps, and the same endpoint read -33.9 to
# -65.6 ps in other placements. The resizer here buffers and sizes such
# nets on the placed design, before the tree is built and before the
# figures below are read.
#
# Two settings belong to this session only, for the reasons given in
# flow/repair.tcl: the write-lane pins are timed against forwarded clocks
# that need the tree, so they are kept out; scan_en is held at 0, as in
# sign-off's functional mode, so that the shift-only paths from it take no
# effort. Both are undone before the reports.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set_false_path -to [get_ports {tx0_* tx1_*}]
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -to [get_ports {tx0_* tx1_*}]

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Buffers from the resizer join the supply nets before the grid is judged.
global_connect

source flow/timing.tcl
source flow/ir.tcl
