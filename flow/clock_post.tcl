# ============================================================================
# clock_post.tcl : register files on the tree, budgets, forwarded clocks
# ============================================================================

global register_file_clocks

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register file clock pins onto the register tree
# ----------------------------------------------------------------------------

# The nets of a tree below a root net, through the buffers that the tree
# builder inserted, each with its depth.
proc tree_nets {root} {
    set found [list [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set child [$output getNet]
                if {$child eq "NULL"} continue
                lappend found [list $child [expr {$depth + 1}]]
                lappend queue [list $child [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# A leaf drives registers and no buffer of the tree.
proc is_leaf {net} {
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            return 0
        }
        # A clock gate is sequential too, but its net is a branch, not a leaf.
        if {[string match ICG* [$master getName]]} {
            return 0
        }
        if {[$master isSequential]} {
            incr registers
        }
    }
    return [expr {$registers > 0}]
}

proc driver_instance {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

if {![info exists register_file_clocks] || ![llength $register_file_clocks]} {
    error "clock: no register file clock pins were taken off before the tree"
}

set hung 0
foreach entry $register_file_clocks {
    lassign $entry inst_name pin net_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set root  [$block findNet $net_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }

    set best ""
    set best_distance 1e30
    foreach candidate [tree_nets $root] {
        set net [lindex $candidate 0]
        if {![is_leaf $net]} continue
        # Nets inside the tree builder's latency-balancing chains are
        # later than the register leaves, so they take no register file.
        set driver [driver_instance $net]
        if {$driver eq "" || [string match delaybuf* [$driver getName]]} continue
        set location [$driver getLocation]
        lassign $location driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no leaf of $net_name's tree for $inst_name/$pin"
    }
    # The pin gets a leaf buffer of its own beside it, fed from the net that
    # feeds the nearest leaf's buffer, so that it sits as deep in the tree as
    # that leaf's registers without loading their leaf. Hung directly on
    # leaves, up to four such pins shared one leaf, which then spread over
    # 41.6 ps and gave the latest sink (rtl7, tree stage, SS).
    set parent [[[driver_instance $best] findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 1]] \
        clock_${inst_name}_$pin]
    set pin_net [odb::dbNet_create $block clock_${inst_name}_${pin}_net]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    set buffer_x [expr {max(0, $x - 3 * $dbu)}]
    $buffer setLocation [expr {int($buffer_x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %-40s %-4s on its own buffer from %-32s (leaf %s, %6.1f um)" $inst_name $pin \
        [$parent getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr hung
}
puts "clock: $hung register file clock pins hung on the register tree"

# ----------------------------------------------------------------------------
# Budgets against the built tree and the forwarded clocks
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the registers, so the
# constraints are read again now that the tree exists. This session has the
# slow corner alone, so the forwarded clocks are aimed on one corner's
# delays. Repair follows in flow/repair.tcl with both corners.
set ::clock_tree_built 1
source $::env(KSCH_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/forward.tcl
estimate_parasitics -placement

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
