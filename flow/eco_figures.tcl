# ============================================================================
# eco_figures.tcl : extraction and figures shared by the ECO's two stages
# ============================================================================
# Parasitics are extracted from the routed wires with the platform's via
# resistance (flow/via_rc.tcl), and reach the timer only through a SPEF:
# extract_parasitics alone left run 008's routed database timed without
# wire parasitics (-54.5 ps). Through the SPEF, run 008 read -251.2 ps of
# setup, -26.42 ns in all, and 67 slew violations at SS, as sign-off did.
#
# Extraction rewrites the wire of every net in the database (net20034 of
# run 012: 572 wire entries before, 255 after), and the detailed router
# reads the rewritten wires as broken: the router's own check counted
# 34,631 markers (shorts to the rails, non-rectangular and too small
# shapes) in a 20 x 20 um box of run 012's repaired database, 11 in the
# same box of the routed database before extraction. So no database that
# is written for routing or for the final stage has been extracted:
# eco_write_spef runs in a session of its own (flow/eco_spef.tcl), and
# eco_extract only after the session's database is written.
proc eco_write_spef {name} {
    source flow/via_rc.tcl
    ksch_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name
}

proc eco_extract {name} {
    eco_write_spef $name
    read_spef $::env(RESULTS_DIR)/$name
}

proc eco_slew_violations {} {
    set count 0
    set file $::env(REPORTS_DIR)/5_4_eco_slew.rpt
    foreach corner {slow fast} {
        report_check_types -max_slew -max_capacitance -violators -corner $corner > $file
        set stream [open $file]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {\(VIOLATED\)} $line]} {
                incr count
            }
        }
        close $stream
    }
    return $count
}

proc eco_figures {label} {
    puts "eco $label: [eco_slew_violations] slew or capacitance violations at SS and FF"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
}

