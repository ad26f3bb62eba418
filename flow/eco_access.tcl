# ============================================================================
# eco_access.tcl : wires off every signal net before the ECO's routing
# ============================================================================

# The ECO's router stopped with DRT-1231 ("pin ... does not have access
# point") at pins of nets that kept their wires, though nothing beside the
# pin changed, about half an hour into routing: at scan inputs and enables
# of SDFHx1 flops on runs 012 and 013, and at flop data inputs on runs 018
# and 019, a new pin in each attempt once the last one's net was unwired.
# Every signal net therefore loses its wires and is routed again on the
# global route that it keeps in the database, which the ECO's global
# routing updated for the changed nets.
proc eco_access_unwire_all {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            error "eco access: net [$net getName] has no global route"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco access: wires of $count signal nets taken off"
    return $count
}
