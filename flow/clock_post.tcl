# ============================================================================
# clock_post.tcl : tree trims, register files, budgets, forwarded clocks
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
# Register tree fork
# ----------------------------------------------------------------------------

# The tree builder splits the core clock into a tree for the clock gates and
# a register tree, and starts the register tree with a fork buffer whose only
# load is the register tree's root buffer beside it. The root buffer takes
# the fork's input instead, which took the ungated registers' mean arrival
# from 354.0 to 333.2 ps at SS on rtl7's latest placement.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_regs_* $name]} continue
    set fork_input  [[$inst findITerm A] getNet]
    set fork_output [[$inst findITerm Y] getNet]
    set fork_loads  {}
    foreach iterm [$fork_output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend fork_loads $iterm
        }
    }
    if {[llength $fork_loads] != 1} continue
    set root_input [lindex $fork_loads 0]
    if {![string match BUF* [[[$root_input getInst] getMaster] getName]]} continue
    $root_input disconnect
    $root_input connect $fork_input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $fork_output
    puts "clock: register tree fork $name removed"
}

# ----------------------------------------------------------------------------
# Trunk from the clock pin
# ----------------------------------------------------------------------------

# The core_clk pin is on the north edge and the root buffers of its trees
# (the clock gates' tree and, with the fork gone, the register tree) near
# the centre, so the pin's driving cell (BUFx4 in the constraints) drove the
# whole wire between them: the gate tree's root buffer input came 52.8 ps
# after the pin at SS on run 012's placement. A buffer of the trunk at the
# pin drives that wire instead.
proc pin_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "clock: no clock arrival at $name"
    }
    return $arrival
}

set clock_port [$block findBTerm core_clk]
set root_pins  {}
foreach iterm [[$clock_port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
if {![llength $root_pins]} {
    error "clock: the core_clk pin drives no root buffer"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set roots_before [lmap name $root_pins {format %.1f [pin_arrival $name]}]

set pin_box [$clock_port getBBox]
set core    [$block getCoreArea]
set trunk_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
set trunk_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [get_pins $root_pins] \
    -buffer_name clock_core_clk_trunk -net_name clock_core_clk_trunk_net -location [list $trunk_x $trunk_y]
set trunk_net [[[$block findInst [lindex [split [lindex $root_pins 0] /] 0]] findITerm A] getNet]
$trunk_net setSigType CLOCK
estimate_parasitics -placement
puts [format "clock: trunk buffer %s at the core_clk pin, root buffer inputs %s ps after the pin, %s before" \
    [[driver_instance $trunk_net] getName] [lmap name $root_pins {format %.1f [pin_arrival $name]}] $roots_before]

# ----------------------------------------------------------------------------
# Delay chains above the clock gates
# ----------------------------------------------------------------------------

# The tree builder pads each clock gate's branch with delay buffers up to
# the latest branch, but it times the branches before their trees are
# final. On rtl7's placement it took the 160-register port branches as the
# latest, 20 to 35 ps later than they came out, and padded the small
# branches to them, which then came up to 63 ps late. Each load of a delay
# buffer above gated registers only moves to the buffer's input where that
# brings the mean arrival of the registers below the load closer to the
# mean of the ungated registers, timed at SS on placement parasitics. A
# delay buffer left without loads goes.

# The cells that drive a clock pin's path back to the port, nearest first.
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_instance $net]
        if {$driver eq ""} break
        lappend path $driver
        set input_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set input [$driver findITerm $input_name]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

proc is_gated {path} {
    foreach inst $path {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc clock_sink_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend arrivals [list $iterm [get_property $pin arrival_max_rise]]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# arrivals below every cell of the tree, by the cell's name
set ungated  {}
set gated    {}
set below    [dict create]
set upstream [dict create]
foreach sink [clock_sink_arrivals core_clk] {
    lassign $sink iterm arrival
    set path [clock_path $iterm]
    if {![is_gated $path]} {
        lappend ungated $arrival
        foreach inst $path {
            dict set upstream [$inst getName] 1
        }
        continue
    }
    lappend gated $arrival
    dict lappend below [[$iterm getInst] getName] $arrival
    foreach inst $path {
        dict lappend below [$inst getName] $arrival
    }
}
set reference [mean $ungated]
puts [format "clock: ungated registers %d, mean %.1f ps; gated %d, %.1f to %.1f ps" \
    [llength $ungated] $reference [llength $gated] \
    [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]

# From the root down, so that a load that moves takes the chains below it
# along, and the chains below are judged with that delay taken off.
set candidates {}
dict for {name arrivals} $below {
    if {![string match delaybuf_* $name] || [dict exists $upstream $name]} continue
    lappend candidates [list [pin_arrival $name/A] $name]
}
set saved [dict create]
set moves {}
foreach candidate [lsort -real -index 0 $candidates] {
    set name  [lindex $candidate 1]
    set inst  [$block findInst $name]
    set delay [expr {[pin_arrival $name/Y] - [pin_arrival $name/A]}]
    set above 0.0
    foreach upper [concat [list $inst] [clock_path [$inst findITerm A]]] {
        if {[dict exists $saved [$upper getName]]} {
            set above [expr {$above + [dict get $saved [$upper getName]]}]
        }
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach load $loads {
        set load_name [[$load getInst] getName]
        if {![dict exists $below $load_name]} continue
        set late [expr {[mean [dict get $below $load_name]] - $above - $reference}]
        if {$late > $delay / 2.0} {
            set before [expr {[dict exists $saved $load_name] ? [dict get $saved $load_name] : 0.0}]
            dict set saved $load_name [expr {$before + $delay}]
            lappend moves [list $load $inst]
        }
    }
}

# Loads move up one at a time, so a load that leaves a chain twice ends on
# the net above both buffers.
foreach move $moves {
    lassign $move load inst
    set input [[$inst findITerm A] getNet]
    $load disconnect
    $load connect $input
}
set removed 0
foreach candidate $candidates {
    set inst [$block findInst [lindex $candidate 1]]
    set output [[$inst findITerm Y] getNet]
    set loaded 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set loaded 1
        }
    }
    if {!$loaded} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
estimate_parasitics -placement
set gated {}
foreach sink [clock_sink_arrivals core_clk] {
    lassign $sink iterm arrival
    if {[is_gated [clock_path $iterm]]} {
        lappend gated $arrival
    }
}
puts [format "clock: %d loads of %d delay buffers moved up, %d buffers removed; gated %.1f to %.1f ps" \
    [llength $moves] [llength $candidates] $removed [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]

# ----------------------------------------------------------------------------
# Register file pins against the registers of their clock
# ----------------------------------------------------------------------------

# A register-file clock pin loads its buffer with 25 fF, so it can land
# well after the registers around it. Read lane 0's write clocks came 22 to
# 24 ps after its latest capture register at SS. A pin later than the mean
# arrival of its clock's registers by more than half a stage has its buffer
# fed from the net one stage higher, checked again after each move.
set clock_means [dict create]
foreach clock [all_clocks] {
    set arrivals [lmap sink [clock_sink_arrivals [get_name $clock]] {lindex $sink 1}]
    if {[llength $arrivals]} {
        dict set clock_means [get_name $clock] [mean $arrivals]
    }
}
for {set round 0} {$round < 2} {incr round} {
    set moved 0
    foreach entry $register_file_clocks {
        lassign $entry inst_name pin
        set clock_names [lmap clock [get_property [get_pins $inst_name/$pin] clocks] {get_name $clock}]
        set clock_name [lindex $clock_names 0]
        if {![dict exists $clock_means $clock_name]} continue
        set late   [expr {[pin_arrival $inst_name/$pin] - [dict get $clock_means $clock_name]}]
        set buffer [$block findInst clock_${inst_name}_$pin]
        set parent [[$buffer findITerm A] getNet]
        set upper  [driver_instance $parent]
        if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} continue
        set stage [expr {[pin_arrival [$upper getName]/Y] - [pin_arrival [$upper getName]/A]}]
        if {$late <= $stage / 2.0} continue
        set higher [[$upper findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $higher
        puts [format "clock: %-40s %-4s %5.1f ps after the mean of %s, buffer now fed from %s" \
            $inst_name $pin $late $clock_name [$higher getName]]
        incr moved
    }
    estimate_parasitics -placement
    if {!$moved} break
}

# ----------------------------------------------------------------------------
# Read-lane register files against the lane's spread
# ----------------------------------------------------------------------------

# A read lane's spread counts its register files' write clocks with its
# capture registers. On run 012's placement two of lane 1's write clocks came
# 3 ps after its latest capture register at SS and set a spread of 25.7 ps.
# Each write clock outside the range of its lane's registers is tried on its
# buffer's net and on the net one stage higher, with each buffer of the
# tree, and keeps the choice that gives the smallest spread.
proc lane_arrivals {clock_name} {
    set arrivals [lmap sink [clock_sink_arrivals $clock_name] {lindex $sink 1}]
    set pins {}
    foreach entry $::register_file_clocks {
        lassign $entry inst_name pin
        if {$clock_name in [lmap clock [get_property [get_pins $inst_name/$pin] clocks] {get_name $clock}]} {
            lappend pins [pin_arrival $inst_name/$pin]
        }
    }
    return [list $arrivals $pins]
}

proc lane_spread {clock_name} {
    set all [concat {*}[lane_arrivals $clock_name]]
    return [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
}

foreach entry $register_file_clocks {
    lassign $entry inst_name pin
    set clock_name [lindex [lmap clock [get_property [get_pins $inst_name/$pin] clocks] {get_name $clock}] 0]
    if {$clock_name ni {rx_clk0 rx_clk1}} continue
    set registers [lindex [lane_arrivals $clock_name] 0]
    set arrival   [pin_arrival $inst_name/$pin]
    if {$arrival >= [tcl::mathfunc::min {*}$registers] && $arrival <= [tcl::mathfunc::max {*}$registers]} continue

    set buffer [$block findInst clock_${inst_name}_$pin]
    set input  [$buffer findITerm A]
    set nets   [list [$input getNet]]
    set upper  [driver_instance [$input getNet]]
    if {$upper ne "" && [string match BUF* [[$upper getMaster] getName]]} {
        lappend nets [[$upper findITerm A] getNet]
    }
    set before [lane_spread $clock_name]
    set best   [list $before [$input getNet] [$buffer getMaster]]
    foreach net $nets {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        foreach master_name $::env(CTS_BUF_LIST) {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            set spread [lane_spread $clock_name]
            if {$spread < [lindex $best 0] - 0.1} {
                set best [list $spread $net [$buffer getMaster]]
            }
        }
    }
    lassign $best spread net master
    $input disconnect
    $input connect $net
    $buffer swapMaster $master
    estimate_parasitics -placement
    puts [format "clock: %-40s %-4s %5.1f ps, outside %s's registers, on %s from %s: spread %.1f to %.1f ps" \
        $inst_name $pin $arrival $clock_name [$master getName] [$net getName] $before [lane_spread $clock_name]]
}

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
