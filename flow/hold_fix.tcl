# ============================================================================
# hold_fix.tcl : delay buffers at the hold endpoints that repair leaves
# ============================================================================

# repair_timing can stop with hold endpoints left over (RSZ-0064): on rtl6 it
# stalled at -45.2 ps on scan inputs after 11,054 buffers, and sign-off of
# run 006 read -44.9 ps on such a pin. This step puts a delay buffer in front
# of each endpoint pin that still misses hold at either corner, one per round,
# where the pin's setup slack at the slow corner leaves room for it. Write-lane
# pins are ports and are left to the forwarded clocks.

set ::hold_fix_cell BUFx2_ASAP7_75t_R

proc hold_fix_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc hold_fix_endpoints {margin} {
    set found {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            dict set found [get_full_name $pin] $pin
        }
    }
    return $found
}

proc hold_fix {margin setup_room rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set endpoints [hold_fix_endpoints $margin]
        set inserted 0
        set skipped  0
        set refused  0
        dict for {name pin} $endpoints {
            set setup [find_timing_paths -to $pin -path_delay max -corner slow]
            if {[llength $setup]} {
                set slack [get_property [lindex $setup 0] slack]
                if {[string is double -strict $slack] && $slack < $setup_room} {
                    incr skipped
                    continue
                }
            }
            # A net kept out of repair (the write-lane launch nets) refuses
            # the buffer; that pin is counted and left.
            if {[catch {insert_buffer -buffer_cell $::hold_fix_cell -load_pins $pin \
                    -buffer_name hold_fix_${round}_$inserted -net_name hold_fix_net_${round}_$inserted \
                    -location [hold_fix_location $pin]} message]} {
                incr refused
                continue
            }
            incr inserted
        }
        puts [format "hold fix: round %d, %d endpoints under %.0f ps, %d buffers, %d left for setup, %d refused" \
            $round [dict size $endpoints] $margin $inserted $skipped $refused]
        incr total $inserted
        if {$inserted == 0} {
            break
        }
    }
    estimate_parasitics -placement
    puts [format "hold fix: %d buffers in all, %d endpoints under %.0f ps left" \
        $total [dict size [hold_fix_endpoints $margin]] $margin]
}
