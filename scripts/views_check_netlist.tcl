# ============================================================================
# views_check_netlist.tcl : netlist and constraints read back
# ============================================================================

set views   $::env(KSCH_VIEWS_DIR)
set netlist $::env(KSCH_VIEWS_NETLIST)
set sdc     $::env(KSCH_VIEWS_SDC)

# The supply netlist is linked on the LEF views alone: with the register
# files' Liberty, which has no supply pins, their supply connections are
# dropped in the link.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(KSCH_VIEWS_LIBS) {
    read_liberty $library
}
foreach lef $::env(KSCH_VIEWS_LEFS) {
    read_lef $lef
}
read_verilog $views/$netlist
link_design ksch
set block [ord::get_db_block]

set problems 0
proc problem {text} {
    incr ::problems
    puts "problem: $text"
}

# ----------------------------------------------------------------------------
# Cells and ports
# ----------------------------------------------------------------------------

set stream [open $views/check/layout.figures]
set figures [read $stream]
close $stream
regexp {(?n)^cells (\d+)$} $figures -> cells
set ports [lsort -unique [lmap {match name} [regexp -all -inline {(?n)^pin (\S+)} $figures] {set name}]]
if {![info exists cells] || ![llength $ports]} {
    error "views_check_netlist: no cell count or pins in layout.figures"
}

set instances [llength [$block getInsts]]
puts "cells: $instances in $netlist, $cells in the database"
if {$instances != $cells} {
    problem "$netlist holds $instances cells, the database $cells"
}

# The plain netlist has no supply ports, the other one has them.
set names [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set supplies {VDD VSS}
set signal_ports [lmap name $ports {expr {$name in $supplies ? [continue] : $name}}]
set expected [expr {$netlist eq "ksch_pg.v" ? [lsort [concat $signal_ports $supplies]] : [lsort $signal_ports]}]
puts "ports: [llength $names] in $netlist, [llength $expected] expected"
if {$names ne $expected} {
    problem "$netlist ports differ from the database's"
}
if {$netlist eq "ksch_pg.v"} {
    set unpowered 0
    foreach inst [$block getInsts] {
        foreach supply $supplies {
            set iterm [$inst findITerm $supply]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
                incr unpowered
            }
        }
    }
    puts "supply pins of cells without a net: $unpowered"
    if {$unpowered} {
        problem "$unpowered cell supply pins unconnected in $netlist"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The standalone constraints must read on the hand-off netlist alone, and
# define the clocks that the model session of the mode read.
if {$sdc ne ""} {
    cd $::env(KSCH_ROOT)
    regexp {ksch_(\w+)\.sdc} $sdc -> mode
    set stream [open $views/check/${mode}_ss.figures]
    set model_clocks {}
    regexp {(?n)^defined (.*)$} [read $stream] -> model_clocks
    close $stream
    if {[catch {read_sdc $views/$sdc} message]} {
        problem "$sdc does not read: $message"
    } else {
        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        puts "clocks of $sdc: $clocks"
        if {![llength $clocks] || $clocks ne $model_clocks} {
            problem "$sdc defines the clocks {$clocks}, the model session {$model_clocks}"
        }
    }
}

if {$problems} {
    puts "NETLIST FAIL: $problems"
    exit 1
}
puts "NETLIST PASS"
