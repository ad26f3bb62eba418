# ============================================================================
# picture.tcl : DEF of the placed block for its picture
# ============================================================================

# OpenROAD's save_image fails here (GUI-0078), so KLayout draws the DEF
read_db $::env(KSCH_PICTURE_ODB)
write_def [file normalize build/ksch_placed.def]
