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

# Run 013's ECO routing stopped so in three attempts, each time at the scan
# input or scan enable of an SDFHx1 flop in a port unit, and the pins of one
# attempt did not stop the next once their nets had lost their wires. The
# scan inputs and enables of every scan flop are therefore routed again with
# the ECO's nets.
proc eco_access_unwire_scan {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        foreach pin {SI SE} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco access: [$inst getName] has no $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            dict set nets [$net getName] $net
        }
    }
    set count 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco access: wires of $count scan input and enable nets taken off ([dict size $nets] nets)"
    return $count
}
