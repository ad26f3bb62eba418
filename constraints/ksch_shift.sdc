# ============================================================================
# ksch_shift.sdc : scan shift mode constraints, in ps and fF
# ============================================================================

set period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rx_clk0  -period $period [get_ports rx_clk0]
create_clock -name rx_clk1  -period $period [get_ports rx_clk1]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the tester holds the scan enable high, so every chain shifts.
# The enable is left free here, so that its own paths (the buffer tree to
# every scan input and clock-gate test enable, and the scan output gates)
# are timed at the shift period. The functional mode holds it at 0.

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

source constraints/ksch_electrical.sdc

# ----------------------------------------------------------------------------
# Ports, by the domain behind them
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside(core) [at_mean_arrival core_clk]
set outside(0)    [at_mean_arrival rx_clk0]
set outside(1)    [at_mean_arrival rx_clk1]

set client_ports {p0_* p1_* p2_* p3_* p4_* p5_*}
set core_inputs  [get_ports -filter "direction == input"  [concat $client_ports scan_en]]
set core_outputs [get_ports -filter "direction == output" [concat $client_ports tx*]]

set_input_delay  {*}$outside(core) -max 500 $core_inputs
set_input_delay  {*}$outside(core) -min 0   $core_inputs
set_output_delay {*}$outside(core) -max 500 $core_outputs
set_output_delay {*}$outside(core) -min 0   $core_outputs

foreach lane {0 1} {
    set lane_inputs [get_ports [list rx${lane}_valid rx${lane}_data*]]
    set_input_delay {*}$outside($lane) -max 500 $lane_inputs
    set_input_delay {*}$outside($lane) -min 0   $lane_inputs
}

# chains 0 to 17 on core_clk, 18 on rx_clk0, 19 on rx_clk1
for {set chain 0} {$chain < 20} {incr chain} {
    switch $chain {
        18      { set domain 0 }
        19      { set domain 1 }
        default { set domain core }
    }
    set_input_delay  {*}$outside($domain) -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside($domain) -min 0   [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside($domain) -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside($domain) -min 0   [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Asynchronous pins and crossings
# ----------------------------------------------------------------------------

source constraints/ksch_crossings.sdc
