.. ============================================================================
.. 020_rtl10_layout.rst : layout of rtl10 from an empty build folder
.. ============================================================================

==============================================
Run 020: layout of rtl10 from an empty folder
==============================================

1. Run
======

Run 020 lays out rtl10, the RTL that mends the turnaround limit of rtl9 (section 2). It is ``make
final NUM_CORES=12`` in a clean clone of the repository at commit ``2ea0d01``, with an empty build
folder of its own, started at 21:28 UTC on 2026-12-27. Every stage from synthesis on runs for it,
because the RTL is an input of synthesis. The outline is the one frozen at RTL freeze
(flow/outline.tcl), and every flow script is that of run 019's last stages (commit ``21d731a``).

2. RTL and bench
================

rtl10 changes ``ksch_issue`` alone. The entries that take part in the turnaround limit are the
row hits that want a column command and are not held by an older active row miss, as before, and
now, among reads, only the read that its port allows (specification, section 5.4; interface
specification, section 4.2; design review DT-5). A read behind an older request of its own port
waits for that request, not for turnaround. On rtl9 such a read, while it was the oldest column
request, kept the count at 0, so a younger command held by turnaround alone waited for a gap in
the other direction's stream. The same set ends a block, so a read behind its port's write no
longer holds a block of writes open.

The bench's turnaround run gained four cases of one task, each from the register reset values:
port 0 sends a write of bank group 0 whose data comes 3,000 cycles after its request and a row-hit
read of bank group 1 behind it, ports 2 to 5 stream row hits of the other direction over bank
groups 2 to 7 with eight requests outstanding per port, and port 1 sends the held command to bank
group 0. Once every older stream request has its column command, the held command must issue
within ``TURN_LIMIT``, the turnaround and the bench's allowance of 6 cycles. A write is held by
reads with ``T_CCD_S`` = ``T_CCD_L`` = 2 and ``T_RTW`` 6, and a read by writes with
``T_CCD_L_WR`` 8, ``WL`` 13 and ``T_WTR_S`` = ``T_WTR_L`` = 8.

On the RTL of commit ``87599cc`` (rtl9), ``RTL_SOURCES=<rtl9> tb/run_bench.sh test=turnaround``
fails all four cases:

.. code-block:: text

   BENCH FAIL: cycle 30361: turnaround limit behind port order: held write, the oldest column
     request from cycle 30332, has no WR by cycle 30345, bound 12 (TURN_LIMIT 0, T_RTW 6, allowance
     6), 14 RDs meanwhile, while port 0's read waits for its write's data
   BENCH FAIL: cycle 30905: ... held write, the oldest column request from cycle 30836, has no WR
     by cycle 30889, bound 52 (TURN_LIMIT 40, T_RTW 6, allowance 6), 34 RDs meanwhile, ...
   BENCH FAIL: cycle 32781: ... held read, the oldest column request from cycle 32734, has no RD
     by cycle 32780, bound 45 (TURN_LIMIT 16, WL + 2 + T_WTR_S 23, allowance 6), 23 WRs
     meanwhile, ...
   BENCH FAIL: cycle 33611: ... held read, the oldest column request from cycle 33325, has no RD
     by cycle 33610, bound 284 (TURN_LIMIT 255, WL + 2 + T_WTR_S 23, allowance 6), 142 WRs
     meanwhile, ...

On rtl10 the four cases pass, as the table shows, and all 12 runs pass. Seeds 2 to 7 give the
same verdicts on both RTLs. The turnaround run grows from 28,701 to 33,708 cycles.

========= ============== =========== ================ ================ ============================
Case      ``TURN_LIMIT`` Oldest from Held command at  Cycles (bound)   Other direction in between
========= ============== =========== ================ ================ ============================
Write     0              30332       WR 30342         10 (12)          2 RDs
Write     40             30829       WR 30879         50 (52)          22 RDs
Read      16             32720       RD 32763         43 (45)          10 WRs
Read      255            33293       RD 33574         281 (284)        129 WRs
========= ============== =========== ================ ================ ============================

3. Figures by stage
===================

The table gives run 020's figures at each stage beside run 019's (rtl9).

============================================ ==================== ====================
Figure                                       Run 019 (rtl9)       Run 020 (rtl10)
============================================ ==================== ====================
Synthesis, chip area                         17,117.0 um2         17,103.5 um2
Utilization at floorplan (outline report)    52.6%                52.5%
Setup after placement, scan_en at 0          -4.4 ps              -7.0 ps
Drop estimate at placement, VDD / VSS        2.08% / 2.09%        2.00% / 2.11%
Setup / hold after the clock stage's repair  +0.0 / +9.1 ps       +0.5 / +8.6 ps
Setup / TNS after global routing             -113.2 ps / -6.78 ns -249.5 ps / -20.06 ns
Global-route overflow                        0                    0
Setup / hold after the global-route repair   +17.0 / +11.0 ps     +19.2 / +14.1 ps
============================================ ==================== ====================

At placement the worst setup paths run from the queue to the issue unit (-7.0 ps, seven
endpoints) and inside the issue unit (-3.9 ps, nine endpoints). The clock stage's estimate at SS
puts the ungated core_clk registers at a mean of 340.8 ps (run 019: 323.6 ps) and the gated ones
at 293.9 to 363.8 ps after its trims (run 019: 292.4 to 347.4 ps), with the same register tree:
10,314 sinks, 838 leaf buffers and a path depth of 6 to 7 (run 019: 10,295 and 828).

4. Global and detailed routing
==============================

Global routing ended with no overflow and 1,313,627 um of global routes (run 019: 1,272,489 um).
On global-route parasitics setup read -249.5 ps with 79 slew or capacitance violations at SS and
36 at FF. The global-route repair's slew split placed one buffer on one net, repair_design 115
buffers on 70 nets, and the setup rounds took the worst setup slack from -154.5 ps after the slew
repair to +19.2 ps, through the issue unit's ready, held-write and loop registers. Hold repair
inserted 679 buffers, and the stage passed its gate with setup at +19.2 ps, hold at +14.1 ps and
no overflow at 22:41 UTC, 73 minutes after the start.

Detailed routing took 1 h 21 min at 12 threads (``Took 4889 seconds: detailed_route``; run 019:
1 h 29 min) and peaked at 42.9 GB. Its passes left 45,926, 7,840, 6,491, 232, 41 and 2 violations
and then one to the end, with 11 once, and the router ended with 0 violations and 0 antenna
violations (``ANT-0002 Found 0 net violations``), 1,074,100 um of wire (run 019: 1,040,778 um) and
1,450,322 vias. The route stage ended at 00:04 UTC. The make was then stopped between stages and
called again with ``NUM_CORES=15`` in the same clone and build folder, so that the ECO stages use
every core; the thread count is no stage key.

5. ECO repair
=============

The ECO stage read the routed database on its own extraction, one SPEF a corner:

.. code-block:: text

   eco repair start: 11 slew or capacitance violations at slow
   worst slack max -41.8
   worst slack min 15.9
   eco repair lanes: worst write-lane setup 10.6 ps, output hold 16.3 ps, SS

Run 019's routed database read -37.2 ps at this point. The write-lane step changed nothing. The
slew step buffered two nets (15 buffers), and the setup step placed 52 buffers on nine nets of 45
to 90 loads, resized 199 cells (28 of them to a faster flavour) and swapped the pins of 77, from
-41.8 ps at ``u_issue.held_write_q[19]``. The hold step added 276 buffers from -1.9 ps, the worst
endpoint being a read-lane capture register. The legalizer moved cells at most 1.1 um. The
stage ended at 00:31 UTC with 1,268 nets without wires for the ECO routing, on estimates:

.. code-block:: text

   worst slack max 15.2
   tns max 0.0
   worst slack min 10.1

6. ECO routing
==============

The ECO routing took the wires off 130,002 signal nets and routed them all on their global routes
at 15 threads in 1 h 13 min, with a peak of 43.6 GB. Its passes left 46,329, 8,241, 6,353, 260,
23, 13 and 13 violations, then one to the end, and it ended with 0 violations and 0 antenna
violations, 1,074,189 um of wire and 1,453,018 vias. On the stage's own extraction:

.. code-block:: text

   worst slack max -38.2
   tns max -843.6
   worst slack min 7.4

Setup read 53.4 ps under the repair's estimate of +15.2 ps (run 019: 22.1 ps under). The worst
endpoints are registers of the issue loop (``u_issue.loop_ready_q[7]`` at -38.2 ps, ``[11]`` at
-35.9 ps), the turnaround flag ``u_issue.stuck_direction_wanted_q`` (-33.8 ps) and the
held-write flags (``u_issue.held_write_q[19]``, -24.3 ps), read with OpenSTA from the stage's
database and SPEF with ``scan_en`` at 0.

7. ECO flavour and final stages
===============================

The ECO flavour stage started from setup -38.2 ps, hold +5.4 ps and one slew violation at SS. Its
setup step changed the flavour of 105 cells on paths under the 10 ps margin, over two passes, and
brought setup to +6.7 ps with hold at +5.4 ps:

.. code-block:: text

   eco vt routed: setup -38.2 ps, hold 5.4 ps, 1 slew or capacitance violations
   eco vt: 105 cells changed flavour on setup paths
   eco vt setup: setup 6.7 ps, hold 5.4 ps, 1 slew or capacitance violations
   eco vt core_clk routed: insertion 365.1 ps (u_port2.request_address[14]$_SDFF_PN0_/CLK), skew 76.6 ps
   eco vt core_clk final: insertion 358.5 ps (u_port2.data_spare_valid_q$_DFF_P_/CLK), skew 70.0 ps
   eco vt rx_clk0: spread 11.6 ps
   eco vt rx_clk1: spread 10.0 ps

The insertion step changed three of port 1's and port 2's clock gates to SLVT and took the
core_clk insertion at SS from 365.1 to 358.5 ps, over the specification's 350 ps, and found no
other faster flavour above the latest sink that lowered it. The slew violation, which the ECO
routing's result already had, stays, read with OpenSTA's ``report_check_types -max_slew`` on the
flavour stage's database and the ECO routing's SPEF:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_issue.cell_28913/A                  320.00  329.81   -9.81 (VIOLATED)

The stage has no step for slew or capacitance. The final stage ended at 02:24 UTC.

8. Sign-off and own checks
==========================

The clone was brought to commit ``1bdde34``, which changes no input of any stage (``make final``
ran no stage), and ``signoff run signoff/ksch.toml -D variant=base`` ran on the final database
beside ``make targets``, ``make scan-shift``, ``make reset-xcheck`` and ``make views``.

The call gave SIGNOFF FAIL, with 26 checks passed, ``lock`` N/A (the clone lies outside the
project's folder) and two failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 664 s
           fail slew/func/SS: 1 pins over; worst u_issue.cell_28913/A 0.3298 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_issue.cell_28913/A 0.3298 ns (at most 0.32)
   FAIL  record       26 of 27 items passed, 0 s
           fail wire_length_um: 1.0742e+06, recorded as 1.0411e+06 (within 2.08e+04)
   SIGNOFF FAIL ksch (not signed off): 26 passed; failed: electrical, record; not applicable:
     lock, frozen, antenna, rebuilt, levels, faults

The record check compares with the figures recorded from run 019, and only the wire moved beyond
its tolerance (global routes 1,313,627 um against 1,272,489 um). Both failures are rows of
signoff/pending. The figures of the other checks, with run 019's beside them:

============================================ ==================== ====================
Figure                                       Run 019 (rtl9)       Run 020 (rtl10)
============================================ ==================== ====================
Setup, func, SS                              +10.2 ps             +6.7 ps
Write-lane output setup, SS                  +10.7 ps             +10.6 ps
Least hold (shift mode, FF)                  +7.2 ps              +6.6 ps
Drop, VDD / VSS                              1.70% / 1.72%        1.69% / 1.71%
Power, workload, TT                          155.97 mW            156.60 mW
Synthesized cells                            111,149              110,867
Placed standard cells                        130,760              130,138
Cell area                                    16,397 um2           16,389 um2
Wire                                         1,041,120 um         1,074,189 um
DRC windows                                  0 on 74 of 368       0 on 74 of 368
============================================ ==================== ====================

The own checks on the same database:

- ``make scan-shift``: SCAN SHIFT PASS, 20 chains, 14,812 flops, 867 cycles per clock.
- ``make reset-xcheck``: RESET XCHECK PASS.
- ``make views``: VIEWS CHECK PASS, ``p0_req_ready`` +0.3 ps at SS (run 019: +0.4 ps).
- ``make lane-report LANE_RUN=020``: LANES PASS, all 16 figures within their targets
  (runs/lane_report.rst); read-lane spreads 11.6 and 10.0 ps at SS, write-lane margins +10.6
  and +11.0 ps at SS.
- ``make targets``: TARGETS FAIL on two targets, core_clk insertion 358.5 ps at SS (limit 350 ps;
  skew 70.0 ps) and utilization at floorplan 52.66% (51.5% to 52.5%). SLVT share 12.27%.

With rtl10 and the bench of ``b202b2c`` in the project folder, ``signoff run --only
lock,design,bench,mutants,coverage`` passes: 27 of 30 mutants (90%) and 18 of 20 in control logic
(90%), the same five survivors, and 1,303 of 1,303 lines and 495 of 495 branches. The read rate
at read latencies 44 and 45 is 2.000 (``tb/run_bench.sh test=workload,read_latency=44
test=workload,read_latency=45``).

9. What is left
===============

- The slew violation. The ECO flavour stage gained a slew step (``cd3baa4``): the driver of each
  pin over its slew or capacitance limit at either corner takes a faster flavour, kept when the
  violations fall and setup and hold keep their floors. The same step run by hand in OpenSTA on
  the flavour stage's database, at SS with the ECO routing's SPEF, changed ``place19609`` from
  BUFx2 L to SL and took ``u_issue.cell_28913/A`` from 329.8 to 294.7 ps, with setup unchanged at
  +6.65 ps. The stage has not run with it. ``make signoff`` in this run's build folder at a commit
  with the step runs the ECO flavour stage, the final stage and sign-off again.
- core_clk insertion, 358.5 ps at SS. The clock stage's estimate put the ungated registers 17 ps
  later than in run 019 with the same tree depth; why was not read. A change there starts the flow
  again from the clock stage.
- The starting utilization, as in run 019 (runs/019_rtl9_layout.rst, section 4).
- The ECO routing of every net lost 53.4 ps against the repair's estimate, against 22.1 ps on run
  019, and left the ECO flavour stage 6.7 ps of setup.
