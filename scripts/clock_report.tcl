# ============================================================================
# clock_report.tcl : clock trees and lane timing at one corner
# ============================================================================

# One corner per session, because with several corners loaded the fast view
# is timed with slow delays.
set corner   $::env(KSCH_TARGET_CORNER)
set spef     $::env(KSCH_TARGET_SPEF)
set edit     $::env(KSCH_TARGET_EDIT)
set platform $::env(FLOW_HOME)/platforms/asap7
if {$corner ni {slow fast}} {
    error "clock_report: corner must be slow or fast, not $corner"
}
set corner_name [dict get {slow SS fast FF} $corner]

source $platform/liberty_suppressions.tcl
foreach library $::env(KSCH_TARGET_LIBS) {
    read_liberty $library
}
read_db $::env(KSCH_TARGET_ODB)
set block [ord::get_db_block]

# The bad inputs of these checks are edits of the database in memory.
if {$edit ne ""} {
    source $edit
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} else {
    # Same wire estimate as the clock stage, so these figures are placement
    # estimates and never sign-off figures.
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# The port budgets count from the mean clock arrival of the built tree.
cd $::env(KSCH_ROOT)
set ::clock_tree_built 1
read_sdc constraints/ksch_func.sdc
set_propagated_clock [all_clocks]

set report  [open $::env(KSCH_TARGET_REPORT) w]
set results [open $::env(KSCH_TARGET_RESULTS) w]

puts $report "clock trees and lanes of ksch, $corner_name corner"
puts $report "database    $::env(KSCH_TARGET_ODB)"
puts $report "parasitics  $parasitics"
puts $report "constraints constraints/ksch_func.sdc, clocks propagated"
if {$edit ne ""} {
    puts $report "edited by   $edit"
}

# Loads on the net of a driver pin or input port, or -1 if it is not found.
proc loads_of {name} {
    set port [$::block findBTerm $name]
    if {$port ne "NULL"} {
        set net [$port getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set loads [llength [$net getITerms]]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        return $loads
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
        return -1
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $ports]}]
}

# A driver left without parasitics would be timed as a bare pin. Only the
# drivers of nets without loads, such as unused register-file outputs, may
# stay unannotated.
set unannotated_loaded {}
if {$spef ne ""} {
    with_output_to_variable listing {
        report_parasitic_annotation -report_unannotated
    }
    set section ""
    set sections 0
    foreach line [split $listing "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
            puts $report "$count $section drivers"
            incr sections
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {$section eq "unannotated" && [loads_of $name] == 0} continue
        lappend unannotated_loaded $name
    }
    puts $report "[llength $unannotated_loaded] drivers with loads and without parasitics"
    if {$sections != 2} {
        lappend unannotated_loaded "annotation report not understood"
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# One line per target for the summary: key, limit, measured, verdict, text.
proc record {key limit measured passed text} {
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    puts $::results [format "RESULT %-28s %-10s %-10s %-4s %s" "${key}_$::corner" $limit $measured \
        $verdict "$text, $::corner_name"]
}

proc title {text} {
    set rule [string repeat - 76]
    puts $::report "\n$rule\n$text\n$rule"
}

proc number {value} {
    return [format %.1f $value]
}

if {$spef ne ""} {
    record parasitics ==0 [llength $unannotated_loaded] [expr {![llength $unannotated_loaded]}] \
        [string trim "loaded drivers without extracted parasitics [lrange $unannotated_loaded 0 2]"]
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

proc is_register_file {inst} {
    return [get_property $inst is_memory]
}

# The timer lists a register file's clock pin as a register clock pin only
# where the pin launches data, so the write clocks are collected here.
set register_files [get_cells -quiet -filter "is_memory == 1" *]
set register_file_clock_pins {}
foreach inst $register_files {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            lappend register_file_clock_pins $pin
        }
    }
}
set blocks [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? 1 : [continue]}
}]]
if {[llength $register_files] != $blocks} {
    record register_files ==$blocks [llength $register_files] 0 "register files known to the timer"
}
set register_file_sinks 0

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Arrival of the rising edge at every sink of a clock, late and early. A sink
# without an arrival is on no tree and is counted as not measured.
proc sinks_of {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        if {![is_register_file [$pin instance]]} {
            lappend pins $pin
        }
    }
    set macros 0
    foreach pin $::register_file_clock_pins {
        if {$clock in [clock_names $pin]} {
            lappend pins $pin
            incr macros
        }
    }
    incr ::register_file_sinks $macros

    set sinks  {}
    set broken {}
    foreach pin $pins {
        set name  [get_full_name $pin]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || \
            abs($late) > 1e6 || abs($early) > 1e6} {
            lappend broken $name
            continue
        }
        lappend sinks [list $name $late $early]
    }
    return [list $sinks $broken $macros]
}

# The constraints drive every input through a buffer, so the tree starts
# late by that buffer's delay into the tree's root. It is counted in the
# insertion and shown apart, at the first cells behind the clock pin.
proc root_arrival {clock} {
    set port [$::block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return unknown
    }
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets [[$port getNet] getName]] -filter "direction == input"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        return unknown
    }
    return [format %.1f [tcl::mathfunc::min {*}$arrivals]]
}

# Insertion is the latest arrival with the late derate. Skew and spread are
# taken between late arrivals, so the 5% derate of the tree is not counted as
# skew.
proc clock_table {clock insertion_limit spread_limit spread_name} {
    lassign [sinks_of $clock] sinks broken macros
    set count [llength $sinks]
    title "$clock tree, $::corner_name"
    puts $::report [format "sinks                %6d  (%d register-file clock pins)" \
        [expr {$count + [llength $broken]}] $macros]

    if {![llength $sinks] || [llength $broken]} {
        puts $::report [format "not measured         %6d  %s" [llength $broken] [lrange $broken 0 4]]
        if {![llength $sinks]} {
            puts $::report "no sink with a clock arrival"
        }
        record ${clock}_insertion <=[number $insertion_limit] none 0 "$clock insertion, [llength $broken] sinks unmeasured"
        record ${clock}_$spread_name <=[number $spread_limit] none 0 "$clock $spread_name, [llength $broken] sinks unmeasured"
        return
    }

    set by_late [lsort -real -index 1 $sinks]
    lassign [lindex $by_late end] latest_name latest
    lassign [lindex $by_late 0] first_name first
    set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [lindex $sink 1]}]
    }
    set spread [expr {$latest - $first}]

    puts $::report [format "%-20s %8s %8s  %s" "" ps limit sink]
    puts $::report [format "%-20s %8.1f %8.1f  %s" "insertion, latest" $latest $insertion_limit $latest_name]
    puts $::report [format "%-20s %8.1f %8s  %s" "first late arrival" $first "" $first_name]
    puts $::report [format "%-20s %8.1f" "mean late arrival" [expr {$total / $count}]]
    puts $::report [format "%-20s %8.1f" "earliest, early" $earliest]
    puts $::report [format "%-20s %8s" "behind the pin" [root_arrival $clock]]
    puts $::report [format "%-20s %8.1f %8.1f" $spread_name $spread $spread_limit]
    puts $::report "latest sinks"
    foreach sink [lrange [lreverse $by_late] 0 4] {
        puts $::report [format "  %8.1f  %s" [lindex $sink 1] [lindex $sink 0]]
    }

    record ${clock}_insertion <=[number $insertion_limit] [number $latest] \
        [expr {$latest <= $insertion_limit}] "$clock insertion over $count sinks"
    record ${clock}_$spread_name <=[number $spread_limit] [number $spread] \
        [expr {$spread <= $spread_limit}] "$clock $spread_name over $count sinks"
}

clock_table core_clk 350.0 80.0 skew
foreach lane {0 1} {
    clock_table rx_clk$lane 150.0 25.0 spread
}

# Each register-file clock pin lies on exactly one of the three trees.
set expected_sinks [llength $register_file_clock_pins]
if {$register_file_sinks != $expected_sinks || $expected_sinks == 0} {
    title "register-file clock pins"
    puts $report "$register_file_sinks sinks on core_clk and the read lanes for $expected_sinks register-file clock pins"
    record register_file_clocks ==$expected_sinks $register_file_sinks 0 "register-file clock pins on one tree each"
}

# ----------------------------------------------------------------------------
# Write lanes
# ----------------------------------------------------------------------------

# The constraints compare every pin with its forwarded clock on the same edge,
# with an output delay of -60 ps late and 60 ps early and the clock
# uncertainty of 35 ps setup and 10 ps hold. Data therefore may lead the clock
# by 50 ps and trail it by 25 ps. The skew is taken from the slack, so it
# carries the credit for the clock path that data and clock share.
set window            60.0
set setup_uncertainty 35.0
set hold_uncertainty  10.0
set latest_allowed    [expr {$window - $setup_uncertainty}]
set earliest_allowed  [expr {$hold_uncertainty - $window}]

proc endpoint_slacks {pins delay} {
    set found {}
    foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack]} {
            dict set found [get_full_name [get_property $path endpoint]] \
                [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    return $found
}

foreach lane {0 1} {
    set pins  [get_ports tx${lane}_*]
    set names [lmap pin $pins {get_full_name $pin}]
    set late  [endpoint_slacks $pins max]
    set early [endpoint_slacks $pins min]
    title "write lane $lane, tx${lane}_* against tx_clk$lane at the pins, $corner_name"

    set rows {}
    set missing {}
    foreach name $names {
        if {![dict exists $late $name] || ![dict exists $early $name]} {
            lappend missing $name
            continue
        }
        set setup [lindex [dict get $late $name] 0]
        set hold  [lindex [dict get $early $name] 0]
        lappend rows [list $name [expr {$latest_allowed - $setup}] [expr {$hold + $earliest_allowed}] \
            $setup $hold [expr {min($setup, $hold)}]]
    }
    puts $report [format "pins %d, window %+.0f to %+.0f ps after the clock with uncertainty" \
        [llength $names] $earliest_allowed $latest_allowed]
    puts $report "skew is data after clock at the pins, late data against early clock and the reverse"
    if {![llength $rows] || [llength $missing]} {
        puts $report [format "not measured %d  %s" [llength $missing] [lrange $missing 0 4]]
        record tx${lane}_latest_skew <=[number $latest_allowed] none 0 "tx$lane latest pin skew, [llength $missing] pins unmeasured"
        record tx${lane}_earliest_skew >=[number $earliest_allowed] none 0 "tx$lane earliest pin skew, [llength $missing] pins unmeasured"
        continue
    }

    set latest_row   [lindex [lsort -real -index 1 $rows] end]
    set earliest_row [lindex [lsort -real -index 2 $rows] 0]
    set worst_row    [lindex [lsort -real -index 5 $rows] 0]
    puts $report [format "%-26s %8s %8s %8s %8s" "" late early setup hold]
    puts $report [format "%-26s %8s %8s %8s %8s" pin skew skew slack slack]
    foreach {label row} [list "latest pin" $latest_row "earliest pin" $earliest_row "least margin" $worst_row] {
        lassign $row name skew_late skew_early setup hold
        puts $report [format "%-12s %-13s %8.1f %8.1f %8.1f %8.1f" $label $name $skew_late $skew_early $setup $hold]
    }
    set margin [lindex $worst_row 5]
    puts $report [format "margin left in the window %.1f ps" $margin]
    puts $report "least margin, five pins"
    foreach row [lrange [lsort -real -index 5 $rows] 0 4] {
        puts $report [format "  %8.1f  %s" [lindex $row 5] [lindex $row 0]]
    }

    set skew_late  [lindex $latest_row 1]
    set skew_early [lindex $earliest_row 2]
    record tx${lane}_latest_skew <=[number $latest_allowed] [number $skew_late] \
        [expr {$skew_late <= $latest_allowed}] \
        "tx$lane latest pin after tx_clk$lane over [llength $rows] pins, margin [number $margin]"
    record tx${lane}_earliest_skew >=[number $earliest_allowed] [number $skew_early] \
        [expr {$skew_early >= $earliest_allowed}] \
        "tx$lane earliest pin after tx_clk$lane over [llength $rows] pins, margin [number $margin]"
}

# ----------------------------------------------------------------------------
# Read lane hold
# ----------------------------------------------------------------------------

# Worst hold path from one input port, as slack, capture pin and instance.
proc input_hold {port} {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        return {}
    }
    set endpoint [get_property $path endpoint]
    return [list $slack [get_full_name $endpoint] [get_full_name [$endpoint instance]]]
}

# A register-file input driven by a tie cell has no path.
proc is_tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [[[$driver instance] cell] name]]} {
            return 1
        }
    }
    return 0
}

foreach lane {0 1} {
    title "read lane $lane hold, $corner_name"

    set inputs   [get_ports [list rx${lane}_valid rx${lane}_data*]]
    set rows     {}
    set missing  {}
    set captures {}
    foreach port $inputs {
        set found [input_hold $port]
        if {![llength $found]} {
            lappend missing [get_full_name $port]
            continue
        }
        lappend rows [list [get_full_name $port] {*}$found]
        dict set captures [lindex $found 2] 1
    }

    # write pins of this lane's register files
    set write_pins {}
    set macros     {}
    foreach pin $register_file_clock_pins {
        if {"rx_clk$lane" ni [clock_names $pin]} continue
        set inst [$pin instance]
        lappend macros [get_full_name $inst]
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            if {[regexp {^(wen_in|waddr_in|wdata_in|wmask_in)} [get_property $input lib_pin_name]]} {
                lappend write_pins $input
            }
        }
    }
    set write_slacks {}
    if {[llength $write_pins]} {
        set write_slacks [endpoint_slacks $write_pins min]
    }
    set write_rows    {}
    set write_missing {}
    set tied 0
    foreach pin $write_pins {
        set name [get_full_name $pin]
        if {[dict exists $write_slacks $name]} {
            lappend write_rows [list $name {*}[dict get $write_slacks $name]]
        } elseif {[is_tied $pin]} {
            incr tied
        } else {
            lappend write_missing $name
        }
    }

    puts $report [format "inputs %d (rx%d_data, rx%d_valid), capture registers %d" \
        [llength $inputs] $lane $lane [dict size $captures]]
    puts $report "rx${lane}_rst_n is asynchronous and has no hold check"
    puts $report [format "register files %d, write pins %d, tied off %d" \
        [llength $macros] [llength $write_pins] $tied]

    if {![llength $rows] || [llength $missing]} {
        puts $report [format "inputs not measured %d  %s" [llength $missing] [lrange $missing 0 4]]
        record rx${lane}_input_hold >=0.0 none 0 "rx$lane input to capture hold, [llength $missing] inputs unmeasured"
    } else {
        set worst [lindex [lsort -real -index 1 $rows] 0]
        puts $report "least hold slack from the inputs, five ports"
        foreach row [lrange [lsort -real -index 1 $rows] 0 4] {
            puts $report [format "  %8.1f  %-16s to %s" [lindex $row 1] [lindex $row 0] [lindex $row 2]]
        }
        record rx${lane}_input_hold >=0.0 [number [lindex $worst 1]] [expr {[lindex $worst 1] >= 0}] \
            "rx$lane input to capture hold over [llength $rows] inputs"
    }

    if {![llength $write_rows] || [llength $write_missing]} {
        puts $report [format "write pins not measured %d  %s" [llength $write_missing] \
            [lrange $write_missing 0 4]]
        record rx${lane}_write_hold >=0.0 none 0 "rx$lane register-file write hold, [llength $write_missing] pins unmeasured"
    } else {
        set worst [lindex [lsort -real -index 1 $write_rows] 0]
        puts $report "least hold slack at the register-file write pins, five pins"
        foreach row [lrange [lsort -real -index 1 $write_rows] 0 4] {
            puts $report [format "  %8.1f  %-40s from %s" [lindex $row 1] [lindex $row 0] [lindex $row 2]]
        }
        record rx${lane}_write_hold >=0.0 [number [lindex $worst 1]] [expr {[lindex $worst 1] >= 0}] \
            "rx$lane register-file write hold over [llength $write_rows] pins"
    }
}

close $report
close $results
puts [exec cat $::env(KSCH_TARGET_REPORT)]
