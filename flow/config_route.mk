# ============================================================================
# config_route.mk : ORFS settings from the clock tree to the views
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# From the tree on, the flow repairs setup at SS and hold at FF together.
# The Makefile sets CORNERS for these stages only.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stock reports of each stage take minutes at this size, and the project
# writes its own.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = flow/clock.tcl
export POST_CTS_TCL           = flow/clock_post.tcl
export KSCH_FLOW_SDC          = flow/ksch_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT tree buffers: on rtl7's placement (tree stage, SS, placement
# parasitics) the bulk of core_clk arrived at 356 ps on average against 416
# with LVT buffers. The write-lane sub-tree (flow/forward.tcl) takes the
# first two for its root and leaves.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/grt_layers.tcl

# No repair after global routing in the first full pass, to keep the run
# short. The tree stage repairs setup and hold on placement parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
