# ============================================================================
# targets_slvt_swap.tcl : every second RVT cell swapped to SLVT
# ============================================================================

# Input for the cell report, which must fail on it: about a third of the
# standard cells become SLVT, above the cap of 28%.
set block   [ord::get_db_block]
set swapped 0
set turn    0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_R$} $name _SL twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [incr turn] % 2} continue
    $inst swapMaster $twin
    incr swapped
}
puts "targets_slvt_swap: $swapped cells swapped to SLVT"
