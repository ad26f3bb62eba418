# ============================================================================
# synth_netlist.tcl : flat netlist and unit reports of the mapped ksch
# ============================================================================

yosys -import

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

set liberty_args {}
foreach lib $::env(LIB_FILES) {
    lappend liberty_args -liberty $lib
}

read_rtlil $::env(OBJECTS_DIR)/synth_mapped.il

set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
    if {[regexp {^[^$]+\$ksch\.(u_[A-Za-z0-9_]+)$} $module -> instance]} {
        dict set units $instance $module
    }
}
if {![dict size $units]} {
    error "no unit modules found under ksch"
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge

# Private names get unit-local numbers, so the flattened cells keep their unit.
yosys rename -enumerate -pattern cell_%

# ----------------------------------------------------------------------------
# Reports by unit
# ----------------------------------------------------------------------------

tee -q -o $reports/synth_stat.json stat -json {*}$liberty_args
tee -q -o $reports/synth_stat.txt  stat {*}$liberty_args

# The report opens with the Liberty reader's messages ahead of the JSON text.
package require json
set text [exec cat $reports/synth_stat.json]
set text [string range $text [string first "\{" $text] end]
set statistics [dict get [json::json2dict $text] modules]

# Cells, flip-flops and area of a module, with its register files counted apart
proc unit_figures {statistics module} {
    set figures [dict get $statistics "\\$module"]
    lassign {0 0 0 0.0} cells flops macros macro_area
    dict for {type count} [dict get $figures num_cells_by_type] {
        if {[string match fakeregfile_* $type]} {
            incr macros $count
            set macro_area [expr {$macro_area + $count * [macro_area $type]}]
        } else {
            incr cells $count
        }
        if {[string match DFF* $type]} {
            incr flops $count
        }
    }
    set area [expr {[dict get $figures area] - $macro_area}]
    return [list $cells $flops $area $macros]
}

proc unit_macro_area {statistics units} {
    set area 0.0
    dict for {instance module} $units {
        dict for {type count} [dict get $statistics "\\$module" num_cells_by_type] {
            if {[string match fakeregfile_* $type]} {
                set area [expr {$area + $count * [macro_area $type]}]
            }
        }
    }
    return $area
}

proc macro_area {type} {
    return [rtlil::get_attr -string -mod $type area]
}

# The top module's area counts its units too, so its own share is the rest.
set table [open $reports/synth_units.txt w]
puts $table [format "%-18s %8s %8s %10s %7s" unit cells flops area_um2 macros]
set totals {0 0 0.0 0}
foreach instance [lsort [dict keys $units]] {
    set figures [unit_figures $statistics [dict get $units $instance]]
    puts $table [format "%-18s %8d %8d %10.1f %7d" $instance {*}$figures]
    set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
}
lassign [unit_figures $statistics ksch] cells flops area macros
set area [expr {$area - [lindex $totals 2] - [unit_macro_area $statistics $units]}]
set figures [list $cells $flops $area $macros]
puts $table [format "%-18s %8d %8d %10.1f %7d" top {*}$figures]
set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
puts $table [format "%-18s %8d %8d %10.1f %7d" total {*}$totals]
close $table
puts [exec cat $reports/synth_units.txt]

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

# Clock gates from the gating pass take the scan enable on their test input,
# so every gated register shifts.
foreach gate [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]] "\n"] {
    set name [lindex [split $gate /] end]
    if {[string match *clock_gate_* $name]} {
        connect -port $name SE scan_en
    }
}
opt_clean -purge

hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $reports/synth_check.txt check
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $results/1_2_yosys.v
