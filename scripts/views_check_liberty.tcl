# ============================================================================
# views_check_liberty.tcl : timing model against the database's port timing
# ============================================================================

set library   $::env(KSCH_VIEWS_LIB)
set figures   $::env(KSCH_VIEWS_FIGURES)
set tolerance $::env(KSCH_VIEWS_TOLERANCE)
set share     $::env(KSCH_VIEWS_SHARE)

read_liberty $library
if {![llength [get_lib_cells -quiet */ksch]]} {
    error "views_check_liberty: $library holds no cell ksch"
}

# The model is placed alone in a wrapper with the block's ports.
read_verilog $::env(KSCH_VIEWS_WRAPPER)
link_design ksch_wrapper

# ----------------------------------------------------------------------------
# Database figures
# ----------------------------------------------------------------------------

set stream [open $figures]
set database {}
set periods {}
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        clock      { dict set periods [lindex $line 1] [lindex $line 2] }
        annotation -
        defined    { }
        default {
            lassign $line group port clock figure plain derated
            dict set database [list $port $figure] [list $plain $derated]
        }
    }
}
close $stream
if {![dict size $database]} {
    error "views_check_liberty: no port figures in $figures"
}

# ----------------------------------------------------------------------------
# Model figures
# ----------------------------------------------------------------------------

# Clocks at the model's clock pins, propagated: with an ideal clock the
# timer takes the model's clock tree delay back out of its arcs. Outputs
# carry the constraints' load.
dict for {clock period} $periods {
    if {[llength [get_ports -quiet $clock]]} {
        create_clock -name $clock -period $period [get_ports $clock]
    }
}
set_propagated_clock [all_clocks]
set_load $::env(KSCH_VIEWS_LOAD) [all_outputs]

source $::env(KSCH_ROOT)/scripts/views_ports.tcl
set model [views_port_figures]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Each figure of the model must be within the tolerance, or the share of
# the database's figure without derates if that is larger. The output
# tables are interpolated at the load without the block's own wire, which
# the share allows for. The earliest output arrival is shown, not judged:
# the model holds one clock-to-output table, taken from the latest paths.
set problems 0
puts [format "%-9s %-16s %-9s %-13s %9s %9s %9s %8s  %s" group port clock figure database derated \
    model difference verdict]
foreach row $model {
    lassign $row group port clock figure value
    set key [list $port $figure]
    if {![dict exists $database $key]} {
        puts [format "%-9s %-16s %-9s %-13s %9s %9s %9s %8s  %s" $group $port $clock $figure none none \
            [expr {$value eq "none" ? "none" : [format %.1f $value]}] "" "FAIL, not in the database figures"]
        incr problems
        continue
    }
    lassign [dict get $database $key] plain derated
    set difference ""
    set shown [expr {$figure eq "output_early" || $port in $::views_bounded}]
    if {$shown && ($value eq "none" || $plain eq "none")} {
        set verdict shown
    } elseif {$value eq "none" && $plain eq "none"} {
        set verdict "no arc"
    } elseif {$value eq "none" || $plain eq "none" || ![string is double -strict $plain]} {
        set verdict FAIL
        incr problems
    } else {
        set value [format %.1f $value]
        set difference [format %+.1f [expr {$value - $plain}]]
        if {$shown} {
            set verdict shown
        } elseif {abs($value - $plain) <= max($tolerance, $share / 100.0 * abs($plain))} {
            set verdict PASS
        } else {
            set verdict FAIL
            incr problems
        }
    }
    if {[string is double -strict $value]} {
        set value [format %.1f $value]
    }
    puts [format "%-9s %-16s %-9s %-13s %9s %9s %9s %8s  %s" $group $port $clock $figure $plain $derated \
        $value $difference $verdict]
}
dict for {key values} $database {
    if {[lsearch -exact [lmap row $model {list [lindex $row 1] [lindex $row 3]}] $key] < 0} {
        puts "database figure $key not measured on the model"
        incr problems
    }
}

if {$problems} {
    puts "LIBERTY FAIL: $problems, [file tail $library]"
    exit 1
}
puts "LIBERTY PASS: [file tail $library], within $tolerance ps or $share% of the database's figure"
