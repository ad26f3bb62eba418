# ============================================================================
# eco_spef.tcl : parasitics of the routed database, for the ECO's repair
# ============================================================================

# Extraction rewrites every net's wire in the session's database, and the
# detailed router reads the rewritten wires as broken (flow/eco_figures.tcl).
# So the routed database is extracted here, in a session that writes only
# the SPEF, and the repair stage (flow/eco_repair.tcl) reads that SPEF beside an
# unextracted copy of the same database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc

source flow/eco_figures.tcl
eco_write_spef 5_4_eco.spef
