# ============================================================================
# timing.tcl : setup timing at placement, worst paths by unit
# ============================================================================

# The session holds the slow corner with the flow constraints: derates,
# uncertainty, scan flops and clock gates as placed, clocks still ideal.
estimate_parasitics -placement

set timing_report $::env(REPORTS_DIR)/timing_placed.txt
set summary [open $timing_report w]
puts $summary "setup at placement, slow corner, ideal clocks, placement parasitics"
puts $summary [format "worst setup slack  %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total negative     %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# ----------------------------------------------------------------------------
# Worst paths by unit
# ----------------------------------------------------------------------------

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[string first / $name] < 0} {
        return port
    }
    return top
}

set groups {}
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max 0]
foreach path $paths {
    set key   "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
        dict set groups $key [list $slack 0]
    }
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
}

# The write-lane pins are timed against their forwarded clocks, which need
# the tree, so the worst slack is also given without them.
set inner_worst 0.0
foreach path $paths {
    if {[regexp {^tx[01]_} [get_full_name [get_property $path endpoint]]]} continue
    set inner_worst [expr {min($inner_worst, [get_property $path slack])}]
}
puts $summary [format "worst setup slack, write-lane pins aside  %8.1f ps" $inner_worst]

puts $summary "\nfailing endpoints by unit, worst first"
puts $summary [format "%-32s %10s %10s" "from -> to" "worst_ps" endpoints]
set ranked {}
dict for {key figures} $groups {
    lappend ranked [list $key {*}$figures]
}
foreach entry [lsort -real -index 1 $ranked] {
    puts $summary [format "%-32s %10.1f %10d" {*}$entry]
}
if {![llength $ranked]} {
    puts $summary "none"
}
close $summary

# ----------------------------------------------------------------------------
# Path detail
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    -format full >> $timing_report

set issue_registers [get_cells -quiet -filter "full_name =~ u_issue.*" [all_registers -cells]]
if {[llength $issue_registers]} {
    puts "issue loop"
    report_checks -path_delay max -from $issue_registers -to $issue_registers -digits 1 \
        -format full >> $timing_report
}

puts [exec head -40 $timing_report]
