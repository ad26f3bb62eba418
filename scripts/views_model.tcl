# ============================================================================
# views_model.tcl : timing model of one mode at one corner
# ============================================================================

# One corner per session: with several loaded, every model gets the slow
# corner's clock to output.
set mode     $::env(KSCH_VIEWS_MODE)
set corner   $::env(KSCH_VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set name     ksch_${mode}_$corner

source $platform/liberty_suppressions.tcl
foreach library $::env(KSCH_VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(KSCH_VIEWS_ODB)

cd $::env(KSCH_ROOT)
set ::clock_tree_built 1
read_sdc $::env(KSCH_VIEWS_MODEL_SDC)
set defined [lsort [lmap clock [all_clocks] {get_name $clock}]]

# forwarded clocks
# A generated clock on an output port relates that port to itself in the
# model. Those clocks, and then the gate clocks that master them, are taken
# out, so that the forwarded clock pins are stated against core_clk, as
# their data are.
foreach pass {port gate} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        set on_port [expr {[string first / [get_full_name [lindex [get_property $clock sources] 0]]] < 0}]
        if {$on_port == ($pass eq "port")} {
            puts "views_model: [get_name $clock] taken out"
            delete_generated_clock $clock
        }
    }
}

set_propagated_clock [all_clocks]
read_spef $::env(KSCH_VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The counts go into the figures; make targets judges the annotation of the
# same database and SPEF.
with_output_to_variable annotation {
    report_parasitic_annotation
}
set annotation [lmap line [split [string trim $annotation] "\n"] {string trim $line}]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set start [clock seconds]
write_timing_model -library_name $name -cell_name ksch $::env(KSCH_VIEWS_LIB)
puts "views_model: wrote $::env(KSCH_VIEWS_LIB) in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Port figures of the database
# ----------------------------------------------------------------------------

# The model is written without the constraints' derates, so the figures
# it is compared with are taken without them too. Those with the derates
# show what the top must add.
source $::env(KSCH_ROOT)/scripts/views_ports.tcl
set derated [views_port_figures]
unset_timing_derate
set plain [views_port_figures]

set stream [open $::env(KSCH_VIEWS_FIGURES) w]
puts $stream "# port timing of the database, $mode mode, $corner corner, ps"
puts $stream "# group port clock figure plain derated"
foreach row $plain other $derated {
    lassign $row group port clock figure value
    puts $stream [format "%-9s %-18s %-9s %-13s %-9s %s" $group $port $clock $figure \
        [expr {$value eq "none" ? "none" : [format %.1f $value]}] \
        [expr {[lindex $other 4] eq "none" ? "none" : [format %.1f [lindex $other 4]]}]]
}
foreach line $annotation {
    puts $stream "annotation $line"
}
foreach clock [all_clocks] {
    puts $stream [format "clock %-10s %s" [get_name $clock] [get_property $clock period]]
}
puts $stream "defined $defined"
close $stream
puts "views_model: figures in $::env(KSCH_VIEWS_FIGURES)"
