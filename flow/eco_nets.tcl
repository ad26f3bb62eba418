# ============================================================================
# eco_nets.tcl : nets whose pins an ECO round changes
# ============================================================================

# A net's signature lists its pins with their cells' masters, locations and
# orientations; a net whose signature changes in a round loses its wires,
# so that the round's routing stage routes it again from new guides.

proc eco_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                          [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list PORT [$bterm getName]]
    }
    return [lsort $pins]
}

proc eco_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set signatures [$net getName] [eco_net_signature $net]
    }
    return $signatures
}

# Takes the wires off every net that is new or whose signature differs from
# the one in $before, and returns their count.
proc eco_unwire_changed {before} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [eco_net_signature $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}
