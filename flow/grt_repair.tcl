# ============================================================================
# grt_repair.tcl : repair on global-route parasitics before detailed routing
# ============================================================================

# The global router's database is repaired for slew, setup and hold with
# both corners loaded. After each step the changed nets are routed again
# incrementally and the parasitics estimated again, so that the next step
# judges every new net on its own global route. The result replaces the
# global route stage's database, and detailed routing starts from it only
# when setup reads at or above the gate with no overflow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set_dont_use $::env(DONT_USE_CELLS)
source flow/via_rc.tcl
ksch_via_resistance

set ::clock_tree_built 1
source $::env(KSCH_FLOW_SDC)
set_propagated_clock [all_clocks]
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_repaired.sdc

# The write-lane pins are left out of this session's repair, as in the
# clock stage (flow/repair.tcl): with both corners loaded a forwarded
# clock's latency mixes them. This exception belongs to this session only.
set_false_path -to [get_ports {tx0_* tx1_*}]

source flow/grt_layers.tcl
source flow/slew_split.tcl
source flow/hold_fix.tcl

# Margins from run 012 (flow/config_route.mk): its worst setup read 11.6 ps
# worse once routed and extracted than on global-route parasitics (-79.8
# against -68.2 ps), and sign-off's slew at FF read 7% above the flow's
# extraction on one net of 104 loads (0.3217 against under 0.30 ns).
set setup_margin $::env(KSCH_GRT_SETUP_MARGIN)
set setup_gate   $::env(KSCH_GRT_SETUP_GATE)
set slew_margin  20

proc grt_figures {label} {
    puts "grt repair $label:"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    foreach corner {slow fast} {
        set file $::env(REPORTS_DIR)/5_1_grt_slew.rpt
        report_check_types -max_slew -max_capacitance -violators -corner $corner > $file
        set stream [open $file]
        set count 0
        foreach line [split [read $stream] "\n"] {
            if {[regexp {\(VIOLATED\)} $line]} {
                incr count
            }
        }
        close $stream
        puts "grt repair $label: $count slew or capacitance violations at $corner"
    }
}

# Legalize what a step changed and route the changed nets again. The
# router writes its congestion report only when edges overflow, and a
# report with any entry stops the stage.
proc grt_reroute {step} {
    set report $::env(REPORTS_DIR)/congestion_grt_$step.rpt
    file delete -force $report
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
    if {[file exists $report] && [file size $report] > 0} {
        error "grt repair: global routing overflows after $step ($report)"
    }
    grt_estimate_parasitics -global_routing
}

# hold_fix estimates placement parasitics between its rounds. Here each
# round runs alone between incremental routes, so its own estimate is
# turned off and the global-route estimate stands.
rename estimate_parasitics grt_estimate_parasitics
proc estimate_parasitics {args} {}

proc worst_setup_ps {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

grt_estimate_parasitics -global_routing
grt_figures before

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# Nets with far loads over the limit are split by location first, so that
# repair_design does not put one large buffer in front of every load. A
# placement with every cell locked moves nothing and sets up the
# legalizer's grid first: without it, run 019's first split buffer stopped
# the stage with a floating-point exception in Opendp::pointOffMacro.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

global_route -start_incremental
slew_split $::env(REPORTS_DIR)/5_1_grt_split.rpt 8
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
grt_reroute design

# ----------------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------------

for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    grt_reroute setup$round
    grt_figures "setup round $round"
    if {[worst_setup_ps] >= $setup_margin} break
}

# The hold repair may not take setup under the gate. On run 019 it took the
# setup rounds' +20.1 ps to +10.9 ps, under the gate of 12 ps.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_gate -verbose
grt_reroute hold

for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    hold_fix 10 60 1
    grt_reroute hold_fix$round
}

grt_figures after

# ----------------------------------------------------------------------------
# Setup recovery
# ----------------------------------------------------------------------------

# The hold steps can take setup back under the gate, through the cells that
# legalization moves and the nets routed again. Setup is then repaired once
# more. Buffer removal is skipped, so that the hold buffers stay.
for {set round 1} {$round <= 2} {incr round} {
    if {[worst_setup_ps] >= $setup_gate} break
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -verbose
    grt_reroute recovery$round
    grt_figures "setup recovery round $round"
}

# ----------------------------------------------------------------------------
# Result and gate
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb

set worst_setup [worst_setup_ps]
puts [format "grt repair: worst setup %.1f ps, gate %.1f ps" $worst_setup $setup_gate]
if {$worst_setup < $setup_gate} {
    error "grt repair: setup under the gate, not ready for detailed routing"
}
