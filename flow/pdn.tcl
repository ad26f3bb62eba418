# ============================================================================
# pdn.tcl : power grid from M1 rails to the M9 supply pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the grid analysis,
# so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The block's supply pins are its M9 straps, where the chip grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# Every layer from M5 up carries current on to the next one within half its
# own pitch, so no thin strap runs far: M5 to M6 every 5.4 um, M6 to M7 every
# 10.8 um, M7 to M8 every 10.8 um and M8 to M9 every 21.6 um.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.0

# mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 6.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules of the deck, so
# those connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# The core M5 pitch leaves one or two strap pairs over a register file, and in
# run 012 one 0.12 um strap carried a whole 3 mW macro. Six pairs of the macro
# grid replace them, meeting every M4 supply pin and every core M6 strap over
# the macro. M6 stays the core's, because the buses cross the macros on it.
# The straps keep 0.9 um clear of both long edges, so the signal pins stay
# reachable in either orientation (runs/015_register_file_grid.rst).
# The core straps run up to the macro edges. With a halo, row ends in the
# channels beside the macros were left without a strap to reach
# (runs/004_grid_and_timing.rst).
define_pdn_grid -name register_files -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -voltage_domains CORE -halo {0 0 0 0}

add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0 \
    -number_of_straps 6

add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
