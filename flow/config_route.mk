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

# The flow's own repair after global routing is replaced by the project's
# stage (flow/grt_repair.tcl), which routes each step's changed nets again
# before the next step judges them. Run 012's worst setup read 11.6 ps worse
# once routed and extracted than on global-route parasitics, so detailed
# routing starts only from 12 ps up, and setup repair aims 8 ps higher to
# leave room for the hold repair after it.
export SKIP_INCREMENTAL_REPAIR = 1
export KSCH_GRT_SETUP_GATE     = 12
export KSCH_GRT_SETUP_MARGIN   = 20
