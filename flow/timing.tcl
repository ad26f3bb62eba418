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

# The flow leaves scan_en free, so that shift paths get hold repair, and its
# high-fanout net into every scan input is timed against the functional
# period above. Sign-off's functional mode holds scan_en at 0, so the same
# figures are given once more with scan_en held at 0.
set_case_analysis 0 [get_ports scan_en]
set functional_worst 0.0
set functional_groups {}
set functional_paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max 0]
foreach path $functional_paths {
    if {[regexp {^tx[01]_} [get_full_name [get_property $path endpoint]]]} continue
    set slack [get_property $path slack]
    set functional_worst [expr {min($functional_worst, $slack)}]
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {![dict exists $functional_groups $key]} {
        dict set functional_groups $key [list $slack 0]
    }
    lassign [dict get $functional_groups $key] worst count
    dict set functional_groups $key [list [expr {min($worst, $slack)}] [incr count]]
}
puts $summary "\nscan_en held at 0, as in sign-off's functional mode"
puts $summary [format "worst setup slack, write-lane pins aside  %8.1f ps" $functional_worst]
puts $summary [format "%-32s %10s %10s" "from -> to" "worst_ps" endpoints]
set ranked {}
dict for {key figures} $functional_groups {
    lappend ranked [list $key {*}$figures]
}
foreach entry [lsort -real -index 1 $ranked] {
    puts $summary [format "%-32s %10.1f %10d" {*}$entry]
}
if {![llength $ranked]} {
    puts $summary "none"
}
unset_case_analysis [get_ports scan_en]
close $summary

# ----------------------------------------------------------------------------
# Path detail
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    -format full >> $timing_report

# The worst register paths with scan_en held at 0
set_case_analysis 0 [get_ports scan_en]
set report [open $timing_report a]
puts $report "\nworst register paths, scan_en held at 0"
close $report
report_checks -path_delay max -group_path_count 5 -to [all_registers -data_pins] -fields {slew cap fanout} \
    -digits 1 -format full >> $timing_report
unset_case_analysis [get_ports scan_en]

set issue_registers [get_cells -quiet -filter "full_name =~ u_issue.*" [all_registers -cells]]
if {[llength $issue_registers]} {
    puts "issue loop"
    report_checks -path_delay max -from $issue_registers -to $issue_registers -digits 1 \
        -format full >> $timing_report
}

puts [exec head -60 $timing_report]
