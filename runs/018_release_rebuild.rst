.. ============================================================================
.. 018_release_rebuild.rst : rebuild of release 1.0 from an empty build folder
.. ============================================================================

=====================================================
Run 018: rebuild of release 1.0 from an empty folder
=====================================================

1. Run
======

Run 018 is ``make signoff`` in a clean clone of the repository at tag ``v1.0`` (commit
``2b09bfb``), with an empty build folder of its own. It started at 16:06 UTC on 2026-12-26 as
``make signoff NUM_CORES=8``, finished global routing with its repair at 17:35 UTC, and was
stopped in detailed routing when the work of that session landed. The next session resumed it
with the same command in the same clone and build folder, where the stage keys let the finished
stages stand, stopped that call after six minutes of pin access, and resumed it at 18:50 UTC as
``make signoff NUM_CORES=12``: detailed routing and every later stage ran at 12 threads, the
count that run 013's detailed routing used, to finish the run within that session. The thread
count is no stage key, so nothing before detailed routing ran again. Run 013, the release's
design, was built stage by stage at several commits with 8 to 12 threads; run 018 is the release
recipe run at one commit, with 8 threads up to global routing and 12 from detailed routing on.

2. Figures by stage
===================

The table compares run 018 with run 013 at each stage. The figures are read as the
runs table reads run 013's.

============================================ ==================== ====================
Figure                                       Run 013              Run 018
============================================ ==================== ====================
Synthesis, chip area                         16,787.9 um2         16,787.9 um2
Setup after placement, scan_en at 0          +2.3 ps              +2.0 ps
Drop estimate at placement, VDD / VSS        1.95% / 2.03%        1.97% / 2.07%
Setup / hold after the clock stage's repair  +1.2 / +9.1 ps       +0.8 / +8.3 ps
Setup / TNS after global routing             -74.6 ps / -1.03 ns  -41.6 ps / -0.76 ns
Global-route overflow                        0                    0
Setup / hold after the global-route repair   +20.1 / +14.4 ps     +20.0 / +14.7 ps
Setup / TNS, routed, flow's extraction       -29.4 ps / -0.41 ns  -17.5 ps / -94.6 ps
Setup / hold after the ECO's repair          +15.3 / +9.5 ps      +15.3 / +10.0 ps
Setup / hold after ECO routing               -8.9 / +6.6 ps       -17.7 / +7.3 ps
Setup / hold after the ECO flavour stage     +10.3 / +8.3 ps      +10.6 / +8.7 ps
rx_clk0 spread after the ECO flavour stage   21.3 ps              21.5 ps
============================================ ==================== ====================

The global-route repair passed its gate (``grt repair: worst setup 20.0 ps, gate 12.0 ps``), so
detailed routing started.

3. Synthesis
============

The two syntheses of the same inputs in two checkouts gave the same netlist apart from the
numbering of the generated instance names: the synthesis reports are equal, and the two netlists
are equal line for line once the numbers are replaced and the lines sorted (216,775 lines each).
The numbering decides the order in which later stages meet the instances, so run 018's layout is
its own and not a copy of run 013's. Its sign-off is therefore a test of the recipe, not of one
database. So far its setup after each repair stays within 0.5 ps of run 013's, and its hold
within 0.8 ps.

4. Detailed routing
===================

Detailed routing at 12 threads took 1 h 41 min (run 013: 2 h 16 min) and peaked at 40.8 GB. Pin
access took 5 min. The passes left 38,983, 5,777, 4,462, 126, 2 and 0 violations (run 013:
38,328, 5,763, 4,773, 128, 2, 1, 1, 0), and the router ended with 0 violations and 0 antenna
violations (``ANT-0002 Found 0 net violations``), 941,440 um of wire (run 013: 923,919 um) and
1,325,973 vias.

5. ECO stage
============

``make eco`` (part of the same ``make signoff``) took 28 minutes. The write-lane step found
nothing to trim: ``eco repair lanes: worst write-lane setup 8.5 ps, output hold 18.4 ps, SS``
(run 013: 10.4 and 12.1 ps). The repair step read, on the flow's extraction for unchanged nets
and on incremental global routes for changed ones:

============================================ ============== ============== ============== ==============
Figure                                       Extraction     After slew     After hold     After final
                                                            and setup
============================================ ============== ============== ============== ==============
Worst setup, SS                              -17.5 ps       +7.8 ps        +7.8 ps        +15.3 ps
Total negative setup                         -94.6 ps       0              0              0
Worst hold, SS and FF                        -1.1 ps        -1.1 ps        +10.0 ps       +10.0 ps
Slew or capacitance violations, SS / FF      0 / 27         0 / 0          0 / 0          0 / 0
Nets on global-route estimates               0              181            887            889
============================================ ============== ============== ============== ==============

Hold is read with the shift mode's minimum input delay at the read-lane inputs, as in run 013
(+3.2 ps without it). The routed database read 17.5 ps of setup under zero against run 013's
29.4 ps, and its 27 slew misses lay at FF on the loads of one net of 160 loads, which the slew
step split into 16 groups; a changed net of 81 loads got 8 more buffers. The setup step split
five nets of 42 to 65 loads under the margin (21 buffers), sized 27 cells up and swapped the pins
of 12. Hold repair found 364 endpoints under its margin, the worst a read-lane capture register
(``u_rdata.g_lane[0].capture_data_q[145]``, -1.1 ps), and inserted 353 buffers (run 013: 224 endpoints, 42 buffers); why this layout needed so many
more buffers was not looked into. The last setup step sized one cell up. 889 nets lost their
wires for the ECO's routing (run 013: 823).

6. ECO routing
==============

``make eco-route`` took the wires off the ECO's 889 changed nets and the 15,111 scan-input and
scan-enable nets (16,000 nets) and routed them with every other wire kept. The first attempt
left 20,811 and 2,053 violations after iterations 0 and 1 and stopped 54 minutes in, in
iteration 2, with ``[ERROR DRT-1231] Pin u_port1.beat_data\[90\]$_SDFF_PN0_/D does not have
access point``. This time the pin was a flop's data input, not a scan pin, on a net that had kept
its wires. The stage's own retry wrote the pin to its access list and started again, with that
net's wires taken off as well (``eco access: wires of u_port1.cell_1931 taken off``, 16,001 nets
without wires). The second attempt ran through: 20,808, 2,053 and 1,434 violations after
iterations 0 to 2, then 52, 8 and 2, and 0 in iteration 17, in 1 h 10 min at a peak of 41.6 GB,
with 0 antenna violations and 941,803 um of wire. The stage took 2 h 15 min in all.

============================================ ==================== ==================== ====================
Figure                                       ECO repair, estimate Routed, run 018      Routed, run 013
============================================ ==================== ==================== ====================
Worst setup, SS                              +15.3 ps             -17.7 ps             -8.9 ps
Total negative setup                         0                    -37.0 ps             -18.2 ps
Worst hold, SS and FF                        +10.0 ps             +7.3 ps              +6.6 ps
Slew or capacitance violations, SS and FF    0                    0                    0
============================================ ==================== ==================== ====================

The routed figures are the stage's own (``eco routed: 0 slew or capacitance violations at SS and
FF``, ``worst slack max -17.7``), on the flow's extraction, one SPEF for both corners, with the
write-lane pins aside. Setup read 33.0 ps worse routed than on the repair's incremental global
routes (run 013: 24.2 ps).

7. ECO flavour stage
====================

``make eco-vt`` took about 7 minutes on the routed database and its own extraction. It read
``eco vt routed: setup -17.7 ps, hold 8.7 ps`` (hold here with the read lanes' minimum input
delay), found 17 endpoints under its 10 ps margin and changed 9 cells on their paths to SL, the
first three on the path into ``u_issue.command_position[3]`` (shortfall summed over the endpoints
from 140.4 to 45.9, 32.6 and 25.6 ps). It then read ``eco vt setup: setup 10.6 ps, hold 8.7 ps,
0 slew or capacitance violations``. For the read lanes it read an rx_clk0 spread of 23.4 ps, over
its aim of 22 ps, and changed the buffer of one register file's write clock
(``clock_u_rdata.u_rdb_lane0_2.u_macro_wclk``) from SL to L, which took the spread to 21.5 ps;
rx_clk1 read 14.2 ps and was left alone. Run 013's stage changed 15 cells on setup paths and two
register leaves of rx_clk0, for +10.3 ps and a spread of 21.3 ps.
