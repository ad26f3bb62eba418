# ============================================================================
# eco_figures.tcl : extraction and figures shared by the ECO's two stages
# ============================================================================
# Parasitics are extracted from the routed wires with the platform's via
# resistance (flow/via_rc.tcl), and reach the timer only through a SPEF:
# extract_parasitics alone left run 008's routed database timed without
# wire parasitics (-54.5 ps). Through the SPEF, run 008 read -251.2 ps of
# setup, -26.42 ns in all, and 67 slew violations at SS, as sign-off did.
proc eco_extract {name} {
    source flow/via_rc.tcl
    ksch_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name
    write_spef $spef
    read_spef $spef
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

