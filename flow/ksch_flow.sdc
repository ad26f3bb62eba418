# ============================================================================
# ksch_flow.sdc : functional constraints for the flow, scan enable free
# ============================================================================

source constraints/ksch_func.sdc

# The flow times scan_en as a plain input, so that hold repair also covers
# the shift paths between scan flops. Sign-off holds it at 0 in the
# functional mode and times its own paths in the shift mode, at 10 ns, so
# here its setup paths get the nine functional cycles of one shift period.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold  8 -from [get_ports scan_en]
