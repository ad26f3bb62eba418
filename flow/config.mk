# ============================================================================
# config.mk : ORFS settings of ksch, by stage of the flow
# ============================================================================

export DESIGN_NAME     = ksch
export DESIGN_NICKNAME = ksch
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES   = $(sort $(wildcard rtl/ksch*.sv))
export SDC_FILE        = flow/ksch_flow.sdc
export KSCH_ENTRIES   ?= 32

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib \
                         $(LIB_DIR)/fakeregfile_64x64.lib

# The register files have no layout, so the GDS merge takes them as empty.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT           = flow/synth.tcl
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = flow/outline.tcl
export FOOTPRINT_TCL       = flow/pins.tcl
export POST_FLOORPLAN_TCL  = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export PDN_TCL             = flow/pdn.tcl

export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = flow/placed.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and views
# ----------------------------------------------------------------------------

# Kept apart, so that a change there reruns only the stages from the tree on.
include flow/config_route.mk
