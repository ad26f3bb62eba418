# ============================================================================
# views_ports.tcl : port timing as a timing model states it
# ============================================================================

# Sampled ports by group, with the clock that times them. Each figure is
# taken as write_timing_model defines its arcs: for an input, setup and hold
# against the clock edge at its port; for an output, the latest and earliest
# arrival after that edge. Clock uncertainty is zero while they are taken.
set views_samples {
    client   core_clk {p0_req_valid p0_req_addr[0] p3_wd_data[80] p5_req_tag[7] p0_req_ready p2_rsp_tag[0] p5_rsp_data[159]}
    read     rx_clk0  {rx0_valid rx0_data[0] rx0_data[159]}
    read     rx_clk1  {rx1_valid rx1_data[0]}
    write    core_clk {tx0_valid tx0_data[0] tx0_cmd_row[0] tx_clk0 tx1_valid tx1_data[159] tx_clk1}
    register core_clk {cfg_req cfg_wdata[0] cfg_ack cfg_rdata[0]}
    scan     core_clk {scan_in[0] scan_out[0]}
}

# The register port's inputs are held stable while sampled and bounded by a
# maximum delay without clock latency, which a model arc cannot state. Their
# figures are shown, not compared.
set views_bounded {cfg_req cfg_wdata[0]}

# Arrival at the last point of the worst path, or "none" without a path.
proc views_end_arrival {paths} {
    if {![llength $paths]} {
        return none
    }
    set point [lindex [get_property [lindex $paths 0] points] end]
    return [get_property $point arrival]
}

proc views_slack {paths} {
    if {![llength $paths]} {
        return none
    }
    return [get_property [lindex $paths 0] slack]
}

# One line per port and figure: group, port, clock, figure, value in ps.
# Outputs are taken first, with the constraints' input delays taken off,
# since a clock-to-output arc counts only paths that the clock launches
# inside the block. A path from an input to an output is an arc of its own
# (scan_en to scan_out in shift).
proc views_port_figures {} {
    set rows {}
    set_clock_uncertainty 0 [all_clocks]
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_input_delay -clock $clock -clock_fall [all_inputs]
    }
    foreach direction {output input} {
        foreach {group clock names} $::views_samples {
            lappend rows {*}[views_group_figures $direction $group $clock $names]
        }
    }
    return $rows
}

proc views_group_figures {direction group clock names} {
    set rows {}
    set period [get_property [get_clocks $clock] period]
    foreach name $names {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            if {$direction eq "input"} {
                lappend rows [list $group $name $clock port none]
            }
            continue
        }
        if {[get_property $port direction] ne $direction} {
            continue
        }
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $port
            set late  [views_slack [find_timing_paths -from $port -path_delay max -group_path_count 1]]
            set early [views_slack [find_timing_paths -from $port -path_delay min -group_path_count 1]]
            lappend rows [list $group $name $clock setup \
                [expr {$late eq "none" ? "none" : $period - $late}]]
            lappend rows [list $group $name $clock hold \
                [expr {$early eq "none" ? "none" : -$early}]]
        } else {
            set_output_delay 0 -clock $clock $port
            lappend rows [list $group $name $clock output_late \
                [views_end_arrival [find_timing_paths -to $port -path_delay max -group_path_count 1]]]
            lappend rows [list $group $name $clock output_early \
                [views_end_arrival [find_timing_paths -to $port -path_delay min -group_path_count 1]]]
        }
    }
    return $rows
}
