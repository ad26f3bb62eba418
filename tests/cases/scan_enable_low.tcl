# ============================================================================
# scan_enable_low.tcl : one flop of chain 7 left out of shift mode
# ============================================================================

# Input for the scan shift check, which must fail on chain 7 alone. The
# 300th flop of the chain gets its scan enable from a tie-low cell, so it
# takes its functional input while the chain shifts.
set block [ord::get_db_block]

# next scan flop on the shift path, through buffers and inverters
proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    error "scan case: the shift path of chain 7 ends early"
}

set net [[$block findBTerm "scan_in\[7\]"] getNet]
for {set index 1} {$index <= 300} {incr index} {
    set flop [next_flop $net]
    set net  [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan case: [$flop getName] on chain 7 has its scan enable tied low"
