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

8. Final stage
==============

``make final`` (fill, the final report with one SPEF a corner, the GDS merge) took 10 minutes and
wrote the final database, its SPEF and GDS at 23:32 UTC. ``make signoff`` then started
``signoff run`` on them. Beside that call, and to fit the session, the own scripts that the
target runs after sign-off (``make scan-shift SCAN_ODB=...6_final.odb``, ``make reset-xcheck``,
``make targets``), then ``make lane-report LANE_RUN=018`` and ``make views``, were started by hand
in the same clone on the same final database: the same commands as the target's, side by side
with sign-off instead of after it. The layout pictures (doc/ksch_placed.png, doc/ksch_routed.png)
were drawn from the same run's placement and final DEF by ``make picture`` and ``make
picture-routed``.

9. Own scripts
==============

``make scan-shift`` on the final netlist: ``SCAN SHIFT PASS  20 chains, 860 cycles per clock``,
with all 14,687 scan flip-flops on chains. ``make reset-xcheck``: ``RESET XCHECK PASS``.

``make targets`` ended ``TARGETS FAIL: 1``. The one miss is the insertion of core_clk at SS:

.. code-block:: text

   core_clk_insertion_slow        <=350.0    352.7      FAIL    core_clk insertion over 14345 sinks, SS
   core_clk_skew_slow             <=80.0     77.2       PASS    core_clk skew over 14345 sinks, SS

Its latest sinks are the same group as in run 013, the spare data registers of port 2 behind
their clock gate (``u_port2.data_spare_q[91]`` at 352.7 ps, against ``u_port2.data_spare_q[143]``
at 345.0 ps in run 013). The mean late arrival rose from 311.4 to 315.7 ps and the earliest early
arrival stayed at 240.6 ps (240.7), so the whole tree came out a little slower on this placement,
and the 5 ps that run 013 left under the specification's 350 ps did not cover the difference
between two placements of the same netlist. Every other target passes:

============================================ ============== ============== ==============
Figure (ps)                                  Specification  Run 013        Run 018
============================================ ============== ============== ==============
core_clk insertion, SS / FF                  350            345.0 / 224.3  352.7 / 233.5
core_clk skew, SS / FF                       80             68.0 / 42.8    77.2 / 49.6
rx_clk0 spread / insertion, SS               25 / 150       21.3 / 103.6   21.5 / 109.3
rx_clk1 spread / insertion, SS               25 / 150       9.0 / 94.9     14.2 / 113.1
rx_clk0 / rx_clk1 spread, FF                 25             21.6 / 8.8     14.0 / 12.1
Write-lane margin, lane 0 / lane 1, SS       0 or more      +12.0 / +10.5  +8.5 / +10.7
Write-lane margin, lane 0 / lane 1, FF       0 or more      +19.4 / +16.0  +15.0 / +17.1
Read-lane input hold, lane 0 / lane 1, SS    0 or more      +72.5 / +82.2  +65.7 / +62.0
SLVT share of standard cells                 28% at most    12.13%         12.01%
Standard cells in the final database         -              124,024        124,561
============================================ ============== ============== ==============

The miss stands in signoff/pending as ``ksch_core_clk``.

10. Hand-off views
==================

``make views`` built the 14 views of the final database and read them back in 7.5 minutes:
``LEF PASS`` (3,106 pin shapes in the LEF and in the database, none missing or extra),
``NETLIST PASS`` three times, ``LIBERTY PASS`` for ``ksch_func_ss``, ``ksch_func_ff``,
``ksch_func_tt``, ``ksch_shift_ss`` and ``ksch_shift_ff`` (each within 1.0 ps or 2% of the
database's figure), and ``VIEWS CHECK PASS``. ``p0_req_ready`` reads 413.8 ps in the SS model
against 412.5 ps in the database (+1.3 ps). The model correction zeroed 7,265 output pin
capacitances and took the negative values out of 10 clock-to-output tables.

11. Per-lane report
===================

``make lane-report LANE_RUN=018`` wrote runs/lane_report.rst from the figures of ``make
targets`` above: ``LANES PASS``, all 16 figures within their targets. Its least margins are write
lane 0's 8.5 ps at SS and read lane 0's spread, 21.5 ps against 25 ps at SS.

12. Sign-off
============

The sign-off call of ``make signoff``, ``signoff run signoff/ksch.toml -D variant=base --out
build/signoff/full``, started at 23:32 UTC on the final database. By 00:32 UTC it had printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 84 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  bench        17 of 17 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  crossings    10 of 10 items passed, 376 s
   PASS  macros       11 of 11 items passed, 501 s
   PASS  lvs          7 of 7 items passed, 785 s
   PASS  parasitics   3 of 3 items passed, 918 s
   PASS  electrical   13 of 13 items passed, 919 s
   PASS  slack        36 of 36 items passed, 928 s
   PASS  corners      11 of 11 items passed, 930 s
   PASS  gatesim      24 of 24 items passed, 1098 s
   PASS  power        5 of 5 items passed, 1102 s
   PASS  rtl          6 of 6 items passed, 1279 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1324 s
   PASS  ir           2 of 2 items passed, 1692 s
   PASS  routing      5 of 5 items passed, 2219 s

Only the timing group (``sdc``, ``constrained``, ``clocks``, ``exceptions``) was still running,
in its two audit sessions at SS, which took 68 minutes in run 013's sign-off. The call ended when
this work landed, before its verdict, and is to be run again on the same final database: ``make
signoff NUM_CORES=12`` in the same clone and build folder, where every stage key stands and only
sign-off and its own scripts run.

The clone lies outside the project's own folder, so sign-off's ``lock`` check found no locked
limits beside it and was not applicable there. The limits file of the tag is the same as that of
the project's main checkout (``git diff 2b09bfb -- signoff/ksch.limits.toml`` is empty), where
``signoff run signoff/ksch.toml --only lock`` gave ``PASS  lock  2 of 2 items passed``.
