# ============================================================================
# slew_split.tcl : buffers for the far loads of nets that miss the slew limit
# ============================================================================

# Run 009g's sign-off read 87 pins over the 0.32 ns slew limit at SS, nearly
# all of them scan-enable pins of the queue's registers on scan_en's
# buffered nets (one BUFx24 drives 74 of them over about 35 um). The ECO's
# repair_design, which judges new buffering on its own wire estimate, left 28
# such pins over the limit at FF on the extracted wires (run 011c). This
# step takes each net with a load pin still over the limit, on the
# parasitics loaded, and cuts its loads into groups of at most
# ::slew_split_group by halving the groups' boxes along their longer side.
# Each group gets a buffer of its own at the group's centre, so that the
# driver sees one buffer input per group instead of the long wire.

set ::slew_split_cell  BUFx4f_ASAP7_75t_L
set ::slew_split_group 16

# Load pins over the slew limit at either corner, from the timer's own
# report: a dictionary of the database's net name (escaped as the database
# holds it) to its violating pin names. A line of the report that names a
# pin the session can't find stops the step.
proc slew_split_violators {report} {
    set found {}
    foreach corner {slow fast} {
        report_check_types -max_slew -violators -corner $corner > $report
        set stream [open $report]
        set lines [split [read $stream] "\n"]
        close $stream
        foreach line $lines {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {[llength $pin] != 1} {
                error "slew_split: no single pin for '$name' in the slew report"
            }
            if {[get_property $pin direction] ne "input"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 1} continue
            set db_net [sta::sta_to_db_net $net]
            if {$db_net eq "NULL"} {
                error "slew_split: net '[get_full_name $net]' is not in the database"
            }
            dict lappend found [$db_net getName] $name
        }
    }
    return $found
}

# Halve a list of {iterm x y} along the longer side of its box until each
# part holds at most $size loads.
proc slew_split_groups {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [slew_split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [slew_split_groups [lrange $sorted $half end] $size]]
}

proc slew_split {report min_loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set violators [slew_split_violators $report]
    set nets 0
    set buffers 0
    dict for {net_name pins} $violators {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "slew_split: net '$net_name' is not in the database"
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        if {[llength $loads] < $min_loads} {
            puts "slew split: $net_name has [llength $loads] loads, left to repair_design"
            continue
        }
        set groups [slew_split_groups $loads $::slew_split_group]
        set part 0
        foreach group $groups {
            set sta_pins {}
            set sx 0.0
            set sy 0.0
            foreach load $group {
                set iterm [lindex $load 0]
                set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set sta_pin [get_pins -quiet $pin_name]
                if {[llength $sta_pin] != 1} {
                    error "slew_split: no single pin for '$pin_name'"
                }
                lappend sta_pins $sta_pin
                set sx [expr {$sx + [lindex $load 1]}]
                set sy [expr {$sy + [lindex $load 2]}]
            }
            set n [llength $group]
            insert_buffer -buffer_cell $::slew_split_cell -load_pins $sta_pins \
                -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
                -buffer_name slew_split_${nets}_$part -net_name slew_split_net_${nets}_$part
            incr part
            incr buffers
        }
        puts "slew split: $net_name, [llength [lsort -unique $pins]] pins over the limit,\
              [llength $loads] loads in $part groups"
        incr nets
    }
    puts "slew split: $buffers buffers on $nets nets"
    return $buffers
}
