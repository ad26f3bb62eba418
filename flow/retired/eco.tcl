# ============================================================================
# eco.tcl : timing and slew ECO on the routed database, both corners loaded
# ============================================================================

# The routed database (5_2_route.odb, before fill) is timed on parasitics
# extracted from its own wires. Repair then works on what routing left:
# slew and capacitance, setup at SS and hold at FF. Cells that were there
# before stay where they are; new and resized cells are legalized around
# them, and the nets whose pins changed lose their wires and get new guides
# from incremental global routing. The result, 5_4_eco_repaired.odb, is
# routed by the next stage (flow/eco_route.tcl), so that a stopped routing
# run starts again from it and not from the repair.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc

set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(KSCH_FLOW_SDC)
set_propagated_clock [all_clocks]

# The same exception as in the clock stage's repair, for the same reason
# (flow/repair.tcl): with both corners loaded a forwarded clock's latency
# mixes them, and the write-lane nets are kept out of repair. It belongs to
# this session only.
set_false_path -to [get_ports {tx0_* tx1_*}]

source flow/eco_figures.tcl

# ----------------------------------------------------------------------------
# Nets whose pins change
# ----------------------------------------------------------------------------

# A net's signature lists its pins with their cells' masters, locations and
# orientations; a net whose signature changes loses its wires.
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The routed database's parasitics, extracted in a session of their own
# (flow/eco_spef.tcl), since extraction rewrites the wires that this stage
# hands on to routing (flow/eco_figures.tcl).
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef]} {
    error "eco: no extracted parasitics $spef"
}
read_spef $spef
eco_figures before

set block [ord::get_db_block]
set before [eco_signatures]

# Cells placed before the ECO, and not resized by it, keep their places.
set was_placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set was_placed [$inst getName] [[$inst getMaster] getName]
    }
}

source flow/grt_layers.tcl
global_route -start_incremental

# Nets whose far loads miss the slew limit on the extracted wires get a
# buffer for each group of loads (flow/slew_split.tcl), before
# repair_design, which judges new buffering on its own wire estimate.
source flow/slew_split.tcl
slew_split $::env(REPORTS_DIR)/5_4_eco_split.rpt 8

# Slew and capacitance with a margin, as in the clock stage.
repair_design -slew_margin 20 -cap_margin 20
# Setup repair sizes and swaps cells only: on a routed database the
# resizer's buffering asks incremental global routing for routes of nets
# that detailed routing already holds, and stops (RSZ-0074, seen on run
# 008's routed database).
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap"
repair_timing -hold -hold_margin 10

# Hold endpoints that repair leaves get a delay buffer at their pins
# (flow/hold_fix.tcl), on the extracted parasitics.
# hold_fix re-estimates parasitics from placement in each round; here the
# extracted parasitics stand, so the estimate is a no-op in this step.
source flow/hold_fix.tcl
rename estimate_parasitics eco_estimate_parasitics
proc estimate_parasitics {args} {}
hold_fix 5 60 2
rename estimate_parasitics {}
rename eco_estimate_parasitics estimate_parasitics

eco_figures repaired


set locked {}
dict for {name master} $was_placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] cells locked in place, [expr {[dict size $was_placed] - [llength $locked]}] resized or removed"
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set after [eco_signatures]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
