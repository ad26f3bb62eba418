# ============================================================================
# eco_access.tcl : wires off the nets of pins that stopped an ECO router
# ============================================================================

# The ECO's router can stop with DRT-1231 ("pin ... does not have access
# point") at a pin of a net that kept its wires, though nothing beside the
# pin changed: run 012 stopped twice so, at scan inputs of SDFHx1 flops,
# an hour into routing. The Makefile then lists the pin from the router's
# log in a file of the build folder and starts the stage again, and this
# step takes the wires off each listed pin's net, so that the router
# routes it with the ECO's nets.
proc eco_access_unwire {file} {
    if {![file exists $file]} {
        return 0
    }
    set stream [open $file]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    set count 0
    foreach name $names {
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "eco access: no single pin '$name' ($file)"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            error "eco access: pin '$name' has no net ($file)"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco access: wires of [$net getName] taken off, for $name ($file)"
        incr count
    }
    return $count
}
