# ============================================================================
# scan_netlist.tcl : gate netlist of a database for the shift bench
# ============================================================================

read_db $::env(KSCH_SCAN_ODB)

# The bad inputs of the shift check are edits of this database in memory.
if {$::env(KSCH_SCAN_EDIT) ne ""} {
    source $::env(KSCH_SCAN_EDIT)
}

write_verilog $::env(KSCH_SCAN_NETLIST)
