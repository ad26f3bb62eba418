# ============================================================================
# ksch_crossings.sdc : asynchronous pins and clock-domain crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_pins [get_ports {core_rst_n rx0_rst_n rx1_rst_n}]

# The pins also take the port budget against core_clk. Without a clocked
# arrival the timer lists their first synchronizer stages as unconstrained,
# though the maximum delay below binds them. The pins are asynchronous, so
# the budget counts from the clock's edge at its source, not from the mean
# arrival at the registers: the bound below then leaves the path from the
# pin the rest of the cycle, whatever the tree's insertion delay.
set_input_delay -clock core_clk -max 500 $reset_pins
set_input_delay -clock core_clk -min 0   $reset_pins

# The reset pins are asynchronous and reach only reset synchronizers. The
# bound keeps the first stages of every domain within one cycle of the pin.
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# Asynchronous pins have no hold relation to any clock.
set_false_path -hold -from $reset_pins

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]

# cfg_req is synchronized, and cfg_addr, cfg_write and cfg_wdata are held
# stable while cfg_req is high, so they are bounded rather than clocked.
set_max_delay 1000 -ignore_clock_latency -from $cfg_inputs
# Stable while sampled, so no hold check.
set_false_path -hold -from $cfg_inputs
# cfg_rdata is held while cfg_ack is high, and the requester synchronizes
# cfg_ack before it reads cfg_rdata.
set_max_delay 1000 -ignore_clock_latency -to $cfg_outputs
# Stable while sampled, so no hold check.
set_false_path -hold -to $cfg_outputs

# ----------------------------------------------------------------------------
# Lane landing counts
# ----------------------------------------------------------------------------

source constraints/ksch_counts.sdc
