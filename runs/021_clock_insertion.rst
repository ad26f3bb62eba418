.. ============================================================================
.. 021_clock_insertion.rst : core_clk insertion trimmed on run 020's routed tree
.. ============================================================================

=================================================
Run 021: core_clk insertion on run 020's routing
=================================================

1. Run
======

Run 021 runs the ECO stages again on run 020's routed database (runs/020_rtl10_layout.rst) with a
new first step that trims the core_clk insertion, so that rtl10 is laid out once. It is ``make
final NUM_CORES=15`` in run 020's clone and build folder at commit ``6890dc8``, started at 05:19
UTC on 2026-12-28. The keys of every stage up to detailed routing are unchanged, so the ECO
repair, the ECO routing, the ECO flavour stage and the final stage run again. Between them the
flavour stage also runs its slew step (``cd3baa4``) for the first time.

2. Cause
========

At the clock stage, on placement parasitics at SS, run 020's ungated core_clk registers arrived
17.2 ps later on average than run 019's, with the same tree depth. Each of them sits ten cells
below the core_clk pin in run 020 and nine in run 019. The extra cell is a second delay buffer
that the tree builder put at the register tree's root (``delaybuf_134`` and ``delaybuf_135``,
where run 019 has ``delaybuf_124``). The table gives the mean arrival at the input of each cell
on the ungated registers' clock paths, read on each run's clock-stage database (``4_1_cts.odb``).

======================================== =============== ===============
Cell on the path                         Run 019 (ps)    Run 020 (ps)
======================================== =============== ===============
Trunk buffer at the pin                  3.1             3.1
First delay buffer                       45.1            41.1
Second delay buffer                      -               75.8
Register tree's root buffer              86.1            105.7
Register clock pin                       324.5           342.0
======================================== =============== ===============

The tree builder sets that padding against its own estimate of the clock gates' tree, before
either tree is final. The clock stage's delay-chain step (``flow/clock_post.tcl``) then moves a
gated branch's delay buffers only as far as the ungated registers' mean. With the mean 17 ps later
it moved 16 loads of 98 delay buffers, where run 019's moved 25 of 88, and the gated registers
came out at 293.9 to 363.8 ps at this stage, against 292.4 to 347.4 ps in run 019. On the routed
tree with the ECO's extraction the latest sinks were port 2's registers behind its clock gates
(366.0 ps). Ports 4 and 5 sat beside them at 356 to 362 ps below ``clkbuf_2_0_0_core_clk``, a
BUFx8 that drives 14 leaves over 30 to 42 ps of wire. No clock, clock gate or port register
changed between rtl9 and rtl10.

3. Insertion step
=================

``flow/eco_clock.tcl`` runs first in the ECO repair's session with the slow corner alone. It takes
off the delay buffers at the register tree's root while the earliest ungated register stays at
268 ps or later, which took ``delaybuf_134`` (30.8 ps) off. Then, while the latest sink is later
than 340 ps, it tries the cell below each buffer on the latest sink's clock path, root first, on
that buffer's input, and keeps the first trial that lowers the insertion with no sink before
268 ps. Every trial is timed on placement parasitics of the whole tree, as in the clock stage.
Four other forms of the step were run in this build folder and stopped in the ECO repair, as the
table shows.

============ ================================================= ===================================
Commit       Form                                              Insertion at SS
============ ================================================= ===================================
``1935a2b``  Every load of a delay buffer over the aim, judged 366.0 to 361.7 ps, then a
             on the buffer's delay alone, one round            segmentation fault at the next end
                                                               of incremental routing
``8c2eb66``  The same in rounds, each routed and measured      366.0, 361.7 and 363.8 ps
``92641df``  Trials of delay buffers alone on the latest       368.2 to 362.9 ps estimated, then
             sink's path                                       no delay buffer left to try
``adb584a``  The final form, with each sink's difference from  344.6 ps on the trials, 359.1 ps
             the extraction added back to its estimate         settled
============ ================================================= ===================================

In the first two, all eight leaves of ``delaybuf_132`` moved onto the net above at once, which
then drove them all. The third found no delay buffer above the latest branches, which sit below
``clkbuf_2_0_0_core_clk``. The fourth fed ``clkbuf_1_1_0_core_clk`` and
``clkbuf_2_0_0_core_clk`` from the net above their drivers, and once those long new nets were on
their global routes they read 14.5 ps later than the calibrated trials had. The final form
(``6890dc8``, content unchanged at ``6feed7f``) read 368.2 ps estimated, took the root delay buffer
off (367.7 ps), moved 8 loads in 13 trials to 339.5 ps with a skew of 69.9 ps, and removed the
four delay buffers left without loads. With the changed nets on their global routes and the rest
extracted, the insertion read 352.0 ps (``u_queue.walk_lane_q``) with a skew of 75.4 ps:

.. code-block:: text

   eco clock extracted: core_clk insertion 366.0 ps (u_port2.request_address\[14\]$_SDFF_PN0_/CLK), skew 77.6 ps
   eco clock: delaybuf_134_core_clk off the register tree's root, 30.8 ps
   eco clock moved: core_clk insertion 339.5 ps (u_wdata.u_wdb_lane1_1.u_macro/wclk), skew 69.9 ps
   eco clock settled: core_clk insertion 352.0 ps (u_queue.walk_lane_q$_DFF_P_/CLK), skew 75.4 ps

The ECO flavour stage's insertion step kept a change only when the insertion fell, so with two
branches tied at the latest arrival it stopped (run 020, at 358.5 ps). From ``f353b41`` it keeps
a change when the latest sink's own arrival falls and the insertion does not rise. On a copy of
run 020's ECO-routed database, at 4 threads, it then changed eight clock gates to SLVT and read
356.3 ps, and the slew step changed ``place19609`` to SLVT, with no slew violation left, setup at
+6.7 ps and hold at +5.4 ps. The make of run 021 was stopped once the ECO routing had ended and
called again at that commit, so that the flavour stage runs with both steps.

4. ECO repair
=============

After the insertion step the write-lane step changed nothing (worst write-lane setup 10.6 ps,
output hold 16.4 ps at SS). The repair session then read the database with both corners:

.. code-block:: text

   eco repair constrained: 11 slew or capacitance violations at slow
   worst slack max -41.8
   worst slack min -13.9

Run 020's repair started from the same setup and from +15.9 ps of hold. The shorter clock paths of
the moved branches took hold to -13.9 ps, so the hold step found 683 endpoints under the margin
and inserted 794 buffers (run 020: 276), and the legalizer moved cells at most 6.3 um. The slew
step buffered two nets (15 buffers) and repaired 22 more (28 buffers). The setup step placed 44
buffers on seven nets of 50 to 90 loads, resized 240 cells (39 of them to a faster flavour) and
swapped the pins of 82. The stage ended with 2,373 nets on estimates for the ECO routing:

.. code-block:: text

   worst slack max 15.4
   tns max 0.0
   worst slack min 10.0

5. ECO routing
==============

The ECO routing took the wires off 129,403 signal nets, left 131,776 nets without wires, and routed
them all on their global routes at 15 threads in 1 h 24 min, with a peak of 43.7 GB. Its passes
left 45,999, 7,905, 6,400, 144 and 13 violations, then one to the end, and it ended with 0
violations and 0 antenna violations, 1,075,552 um of wire and 1,456,675 vias. On the stage's own
extraction:

.. code-block:: text

   eco routed: 1 slew or capacitance violations at SS and FF
   worst slack max -27.5
   tns max -510.4
   worst slack min 1.0

Setup read 42.9 ps under the repair's estimate of +15.4 ps (run 020: 53.4 ps). The ECO flavour
stage read hold at +3.6 ps on its own constraints, under its floor of 5 ps,
under which it could keep no setup change and would have stopped at its last check. From
``8c314d4`` its floor is the lower of 5 ps and the routed database's own hold, since a flavour
change never repairs hold. The make was stopped as the stage began and called again at that
commit; only the ECO flavour and final stages ran.

6. ECO flavour and final stages
===============================

The ECO flavour stage started from setup -27.5 ps, hold +3.6 ps and one slew violation at SS. Its
setup step changed the flavour of 98 cells over four passes and brought setup to +0.2 ps. The
core_clk insertion read 340.9 ps on the routed tree, under the step's aim of 345 ps, so the
insertion step changed nothing. The slew step changed the driver of the one pin over its limit:

.. code-block:: text

   eco vt routed: setup -27.5 ps, hold 3.6 ps, 1 slew or capacitance violations
   eco vt setup: setup 0.2 ps, hold 3.6 ps, 1 slew or capacitance violations
   eco vt core_clk routed: insertion 340.9 ps (u_port5.request_address[6]$_SDFF_PN0_/CLK), skew 75.5 ps
   eco vt rx_clk0: spread 11.1 ps
   eco vt rx_clk1: spread 9.9 ps
   eco vt slew: u_issue.cell_28913/A driver place19609 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL violations 1 to 0
   eco vt slew: setup 0.2 ps, hold 3.6 ps, 0 slew or capacitance violations

The final stage ended at 08:53 UTC.

7. Own checks
=============

The own checks ran on the final database at commit ``8c314d4`` in the same clone, beside sign-off.

- ``make targets``: every clock, lane and SLVT target passes. core_clk insertion 340.9 ps and skew
  75.5 ps at SS (run 020: 358.5 and 70.0 ps), 229.5 and 54.9 ps at FF. The starting utilization,
  52.66% against 51.5% to 52.5%, fails as in run 020, so the script's verdict is TARGETS FAIL.
  SLVT share 12.21% of 130,644 standard cells.
- ``make scan-shift``: SCAN SHIFT PASS, 20 chains, 14,812 flops, 867 cycles per clock.
- ``make reset-xcheck``: RESET XCHECK PASS.
- ``make views``: VIEWS CHECK PASS, ``p0_req_ready`` +0.3 ps at SS.
- ``make lane-report LANE_RUN=021``: LANES PASS, all 16 figures within their targets
  (runs/lane_report.rst); read-lane spreads 11.1 and 9.9 ps at SS, write-lane margins +10.9 and
  +10.7 ps at SS. The report names the clone as having uncommitted changes, which were the routed
  picture that ``make picture-routed`` had just written.

8. Sign-off
===========

``signoff run signoff/ksch.toml -D variant=base --record`` started on the final database at
08:54 UTC, at commit ``8c314d4`` in the same clone, beside the own checks. It had not ended when
this record was written, and it was stopped unfinished before the repository's next landing, so
there is no verdict and nothing was recorded to runs/signoff.csv. The checks that had ended:

.. code-block:: text

   PASS  placement, design, size, structure, grid, bench, coverage, equiv, crossings, lvs,
         parasitics, corners, macros, gatesim, power, drc, rtl, mutants, ir, routing
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row ksch:electrical: remove the row
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000693 ns (at least 0), p4_wd_data[52] to
             u_port4.data_spare_q[52]$_SDFF_PN0_/D; 6 of 30705 endpoints miss, by 0.002511 ns in all
           fail hold/shift/FF: the same six endpoints
   N/A   rebuilt, frozen, lock (the clone lies outside the project's folder), antenna

The slew pin of run 020 passes, so the ``ksch:electrical`` row goes. Setup at SS in the functional
mode is +0.2 ps, and the worst drop 1.69% on VDD and 1.71% on VSS. Hold at FF misses by 0.7 ps at
six client inputs of port 4. The path's input delay counts from the mean arrival of the ungated
registers, which the ECO core_clk step moved earlier by taking a delay buffer off their root,
while the capture register sits below port 4's clock gate, whose branch the step left alone:

.. code-block:: text

   0.1829   u_wdata.schedule_q[3][7]$_SDFFCE_PN0P_/CLK   input external delay from here
   0.2017   hold34080/Y (BUFx2_ASAP7_75t_R)
   0.2142   input2180/Y (BUFx2_ASAP7_75t_L)
   0.2265   u_port4.data_spare_q[52]$_SDFF_PN0_/D        data arrival
   0.2117   u_port4.data_spare_q[52]$_SDFF_PN0_/CLK      via u_port4.clock_gate_3 (ICGx1 R)
   0.2272   data required time (10 ps uncertainty, 5.5 ps hold)

The ECO flavour stage timed hold on the flow's constraints at +3.6 ps and did not see these
endpoints under 0.

9. What is left
===============

- Hold at FF, -0.7 ps at six inputs of port 4 (``ksch:slack``). A slower flavour of the input
  buffer ``input2180`` (L to R) on each such path keeps every wire. The ECO flavour stage has no
  hold step yet. With one, the flavour and final stages and sign-off run again in this build
  folder (about 1 h 30 min).
- Sign-off of run 021 to its end, then ``--record`` on rtl10's layout (``ksch:record``).
- The starting utilization, as in runs 019 and 020.
- Setup is +0.2 ps after the ECO flavour stage, and hold +3.6 ps on the flow's constraints.
