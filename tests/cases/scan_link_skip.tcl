# ============================================================================
# scan_link_skip.tcl : chain 7 shifting past one of its flops
# ============================================================================

# Input for the scan shift check, which must fail on chain 7. The 301st flop
# of the chain takes its scan input from the 299th, so the 300th drops out
# of the chain and the chain is one flop short.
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
for {set index 1} {$index <= 301} {incr index} {
    set flop [next_flop $net]
    if {$index == 299} {
        set skip_from [[$flop findITerm QN] getNet]
    }
    if {$index == 300} {
        set skipped $flop
    }
    set net [[$flop findITerm QN] getNet]
}

[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $skip_from
puts "scan case: [$skipped getName] on chain 7 is bypassed"
