# ============================================================================
# scan_trace.tcl : scan chains traced through a gate netlist
# ============================================================================

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: scan_trace.tcl NETLIST CHAINS_OUT \[CHAIN_REPORT\]"
    exit 2
}
lassign $argv netlist_file chains_file report_file

set chain_count 20
set faults      0

proc fault {text} {
    puts "FAIL  $text"
    incr ::faults
}

# Escaped identifiers lose their backslash and closing space, so that
# "\u_bank.x[3] " and a bus bit "scan_in[3]" are both plain names.
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {[catch {open $netlist_file r} channel]} {
    puts "FAIL  cannot read the netlist $netlist_file"
    exit 1
}
set text [read $channel]
close $channel

set modules [regexp -all -inline {\nmodule\s+(\S+)} "\n$text"]
if {[llength $modules] != 2} {
    puts "FAIL  the netlist holds [expr {[llength $modules] / 2}] modules, not one flat module"
    exit 1
}

set ports(input)  {}
set ports(output) {}
set scan_flops    {}
set instances     0
set and_gates     {}
set unparsed      0

foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [string match "endmodule*" $statement]} continue

    if {[regexp {^(module|wire)\s} $statement]} continue

    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
        if {$high eq ""} {
            lappend ports($direction) $name
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports($direction) "$name\[$bit\]"
            }
        }
        continue
    }

    # A plain connection acts as a buffer.
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        set cell "assign[incr instances]"
        set type($cell) BUF_ASSIGN
        set pin_net($cell,A) [net_name $right]
        set pin_net($cell,Y) [net_name $left]
        lappend buffer_loads([net_name $right]) [list $cell 0]
        set driver([net_name $left]) [list $cell Y]
        continue
    }

    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
        incr unparsed
        if {$unparsed <= 5} {
            fault "unparsed netlist statement: [string range $statement 0 120]"
        }
        continue
    }
    set cell [net_name $name]
    set type($cell) $master
    incr instances

    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(([^)]*)\)} $body] {
        set net [net_name $net]
        if {$net eq ""} continue
        set pin_net($cell,$pin) $net
    }

    switch -regexp -- $master {
        {^SDFH} {
            lappend scan_flops $cell
            if {[info exists pin_net($cell,SI)]} {
                lappend scan_loads($pin_net($cell,SI)) $cell
            }
        }
        {^(BUF|HB)} {
            if {[info exists pin_net($cell,A)]} {
                lappend buffer_loads($pin_net($cell,A)) [list $cell 0]
            }
            if {[info exists pin_net($cell,Y)]} {
                set driver($pin_net($cell,Y)) [list $cell Y]
            }
        }
        {^INV} {
            if {[info exists pin_net($cell,A)]} {
                lappend buffer_loads($pin_net($cell,A)) [list $cell 1]
            }
            if {[info exists pin_net($cell,Y)]} {
                set driver($pin_net($cell,Y)) [list $cell Y]
            }
        }
        {^AND2} {
            lappend and_gates $cell
            if {[info exists pin_net($cell,Y)]} {
                set driver($pin_net($cell,Y)) [list $cell Y]
            }
        }
        {^ICG} {
            if {[info exists pin_net($cell,GCLK)]} {
                set driver($pin_net($cell,GCLK)) [list $cell GCLK]
            }
        }
    }
}
if {$unparsed > 0} {
    fault "$unparsed netlist statements not parsed"
}

# Back from a net through buffers to the port that drives it, or "".
proc buffered_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net in $::ports(input)} {
            return $net
        }
        if {![info exists ::driver($net)]} {
            return ""
        }
        set cell [lindex $::driver($net) 0]
        if {![regexp {^(BUF|HB)} $::type($cell)] || ![info exists ::pin_net($cell,A)]} {
            return ""
        }
        set net $::pin_net($cell,A)
    }
    return ""
}

# The stitch ends each chain in an AND gate with scan_en, which passes the
# shift path while scan_en is high: the gate's other input then acts as a
# buffer. A gate without scan_en on one input is no part of a chain.
foreach cell $and_gates {
    foreach {enable data} {B A A B} {
        if {[info exists pin_net($cell,$enable)] && [info exists pin_net($cell,$data)]
            && [buffered_port $pin_net($cell,$enable)] eq "scan_en"} {
            lappend buffer_loads($pin_net($cell,$data)) [list $cell 0]
            break
        }
    }
}
if {![llength $scan_flops]} {
    fault "the netlist holds no scan flip-flop"
}
foreach {direction name} {input scan_en input core_clk input rx_clk0 input rx_clk1} {
    if {$name ni $ports($direction)} {
        fault "the netlist has no $direction port $name"
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {"scan_in\[$chain\]" ni $ports(input) || "scan_out\[$chain\]" ni $ports(output)} {
        fault "the netlist has no scan_in or scan_out bit $chain"
    }
}
set output_port {}
foreach name $ports(output) {
    dict set output_port $name 1
}

# ----------------------------------------------------------------------------
# Shift path
# ----------------------------------------------------------------------------

# Every scan input or scan output port reached from a net through buffers and
# inverters, with the inversion on the way to it.
proc shift_loads {net inversion} {
    set found {}
    set queue [list [list $net $inversion]]
    set seen  {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversion
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict exists $::output_port $net] && [string match "scan_out*" $net]} {
            lappend found [list port $net $inversion]
        }
        if {[info exists ::scan_loads($net)]} {
            foreach flop $::scan_loads($net) {
                lappend found [list flop $flop $inversion]
            }
        }
        if {[info exists ::buffer_loads($net)]} {
            foreach load $::buffer_loads($net) {
                lassign $load cell invert
                if {[info exists ::pin_net($cell,Y)]} {
                    lappend queue [list $::pin_net($cell,Y) [expr {$inversion ^ $invert}]]
                }
            }
        }
    }
    return $found
}

# Back from a clock pin through buffers, inverters and clock gates to a port
proc clock_root {net} {
    set inversion 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net in $::ports(input)} {
            return [list $net $inversion]
        }
        if {![info exists ::driver($net)]} {
            return [list "" $inversion]
        }
        lassign $::driver($net) cell pin
        if {[string match INV* $::type($cell)]} {
            set inversion [expr {!$inversion}]
        }
        set input [expr {$pin eq "GCLK" ? "CLK" : "A"}]
        if {![info exists ::pin_net($cell,$input)]} {
            return [list "" $inversion]
        }
        set net $::pin_net($cell,$input)
    }
    return [list "" $inversion]
}

set chained {}
set lines   {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net       "scan_in\[$chain\]"
    set inversion 0
    set flops     {}
    set clocks    {}
    set broken    ""
    while {1} {
        set found [shift_loads $net $inversion]
        if {[llength $found] != 1} {
            set where [expr {[llength $flops] ? "after [lindex $flops end]" : "at scan_in\[$chain\]"}]
            set broken "[llength $found] shift loads $where, not one"
            break
        }
        lassign [lindex $found 0] kind name inversion
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                set broken "ends at $name"
            }
            break
        }
        if {[dict exists $chained $name]} {
            set broken "reaches $name a second time"
            break
        }
        dict set chained $name $chain
        lappend flops $name

        # SDFH drives only QN, so each flop inverts.
        set inversion [expr {!$inversion}]
        if {![info exists pin_net($name,QN)]} {
            set broken "$name has no QN net"
            break
        }
        set net $pin_net($name,QN)

        if {![info exists pin_net($name,CLK)]} {
            set broken "$name has no clock"
            break
        }
        lassign [clock_root $pin_net($name,CLK)] clock clock_inversion
        if {$clock eq "" || $clock_inversion} {
            set broken "$name is clocked by no port through a non-inverting path"
            break
        }
        dict incr clocks $clock
    }

    if {[dict size $clocks] > 1} {
        set broken "mixes clocks $clocks"
    }
    if {$broken ne ""} {
        fault "chain $chain $broken"
        lappend lines [list $chain 0 0 none - -]
        continue
    }
    set clock [lindex [dict keys $clocks] 0]
    puts [format "trace chain %2d  %5d flops  %s  inversion %d" $chain [llength $flops] $clock $inversion]
    lappend lines [list $chain [llength $flops] $inversion $clock [lindex $flops 0] [lindex $flops end]]
}

set unchained {}
foreach flop $scan_flops {
    if {![dict exists $chained $flop]} {
        lappend unchained $flop
    }
}
if {[llength $unchained]} {
    fault "[llength $unchained] scan flip-flops are on no chain, first [lindex $unchained 0]"
}
puts "trace: [llength $scan_flops] scan flip-flops, [dict size $chained] on chains, $instances cells"

# ----------------------------------------------------------------------------
# Chain report of the stitch
# ----------------------------------------------------------------------------

if {$report_file ne ""} {
    if {[catch {open $report_file r} channel]} {
        fault "cannot read the chain report $report_file"
    } else {
        set reported {}
        foreach line [split [read $channel] "\n"] {
            if {[string trim $line] eq ""} continue
            if {![regexp {^chain\s+(\d+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)$} $line -> chain length first last]} {
                fault "unparsed chain report line: $line"
                continue
            }
            dict set reported $chain [list $length [string map {\\ {}} $first] [string map {\\ {}} $last]]
        }
        close $channel
        foreach line $lines {
            lassign $line chain length - - first last
            if {![dict exists $reported $chain]} {
                fault "chain $chain is missing from the chain report"
            } elseif {[dict get $reported $chain] ne [list $length $first $last]} {
                lassign [dict get $reported $chain] reported_length reported_first reported_last
                fault "chain $chain traced as $length flops $first to $last,\
                    reported as $reported_length flops $reported_first to $reported_last"
            }
        }
    }
}

# one line per chain for the bench: chain length inversion clock first last
set channel [open $chains_file w]
foreach line $lines {
    puts $channel [join $line " "]
}
close $channel

exit [expr {$faults ? 1 : 0}]
