# ============================================================================
# ir.tcl : first static drop estimate at placement
# ============================================================================

# Hooks run inside a procedure, so the values its procedures share are global.
global block dbu core feed_pitch pad_size supply

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each register file draws the specification's figure. Logic power is the
# timer's estimate at a uniform input activity, with clocks toggling every cycle.
set macro_power {fakeregfile_128x64 0.003 fakeregfile_64x64 0.002}
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
        set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
    }
}

set_power_activity -input -activity 0.1

# Tie cells have no finite power in the timer until their outputs are held
# still, and the register files' pins are held still so that only the
# specification's figure above counts for them.
set still_pins [get_pins -of_objects [get_cells -filter "ref_name =~ TIE*" *] -filter "direction == output"]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend still_pins {*}[get_pins [$inst getName]/*]
    }
}
set_power_activity -pins $still_pins -density 0

report_power > $::env(REPORTS_DIR)/power_placed.txt
set logic_total 0.0
foreach line [split [exec cat $::env(REPORTS_DIR)/power_placed.txt] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock) +\S+ +\S+ +\S+ +(\S+)} $line -> group power]} {
        set logic_total [expr {$logic_total + $power}]
    }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The chip grid lands on the block's M9 straps every 35 um along each rail.
# Each feed is the strap segment under a 16 um pad.
set feed_pitch 35.0
set pad_size   16.0
set supply     $::env(VOLTAGE)

proc write_feeds {net_name offset file_name} {
    set net   [$::block findNet $net_name]
    set low   [expr {double([$::core yMin]) / $::dbu}]
    set high  [expr {double([$::core yMax]) / $::dbu}]
    set file  [open $file_name w]
    set feeds 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            for {set y [expr {$low + $offset}]} {$y < $high} {set y [expr {$y + $::feed_pitch}]} {
                puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $::pad_size \
                    [expr {$net_name eq "VDD" ? $::supply : 0.0}]]
                incr feeds
            }
        }
    }
    close $file
    if {$feeds == 0} {
        error "ir: no M9 strap of $net_name to feed"
    }
    return $feeds
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set ir_report [open $::env(REPORTS_DIR)/ir_placed.txt w]
puts $ir_report [format "macro power    %8.2f mW" [expr {1000 * $macro_total}]]
puts $ir_report [format "logic power    %8.2f mW" [expr {1000 * $logic_total}]]

# The feeds are centered on the core height, those of VSS half a pitch away
# from those of VDD.
set core_height [expr {double([$core dy]) / $dbu}]
set margin      [expr {fmod($core_height, $feed_pitch) / 2}]
foreach {net_name offset} [list VDD [expr {$margin + $feed_pitch / 2}] VSS $margin] {
    set feed_file    $::env(OBJECTS_DIR)/feeds_$net_name.csv
    set voltage_file $::env(OBJECTS_DIR)/voltage_$net_name.csv
    set feeds [write_feeds $net_name $offset $feed_file]
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net_name -vsrc $feed_file -voltage_file $voltage_file

    set level [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set worst  0.0
    set broken 0
    set input  [open $voltage_file]
    gets $input
    while {[gets $input line] >= 0} {
        set voltage [string trim [lindex [split $line ,] end]]
        if {![string is double -strict $voltage] || [string match -nocase *nan* $voltage]} {
            incr broken
            continue
        }
        set worst [expr {max($worst, abs($level - $voltage))}]
    }
    close $input

    # A node voltage that is not a number means the solver had no finite
    # current, and the estimate stands as failed rather than as zero.
    if {$broken} {
        puts $ir_report [format "%-4s %3d feeds  FAILED: %d node voltages are not numbers" \
            $net_name $feeds $broken]
    } else {
        puts $ir_report [format "%-4s %3d feeds  worst drop %6.2f mV  %5.2f %% of %.2f V" \
            $net_name $feeds [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
    }
}
close $ir_report
puts [exec cat $::env(REPORTS_DIR)/ir_placed.txt]
