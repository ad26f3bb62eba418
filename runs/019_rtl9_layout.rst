.. ============================================================================
.. 019_rtl9_layout.rst : layout of rtl9 from an empty build folder
.. ============================================================================

=============================================
Run 019: layout of rtl9 from an empty folder
=============================================

1. Run
======

Run 019 lays out rtl9, the RTL that mends five scheduling and refresh faults of rtl8 (section 2).
It is ``make signoff NUM_CORES=8`` in a clean clone of the repository at commit ``b6cd8df``, with
an empty build folder of its own, started at 10:18 UTC on 2026-12-27. Every stage from synthesis
on runs for it, because the RTL is an input of synthesis.

A first start at commit ``a56d917``, with the first version of the turnaround mend, was stopped
in global routing at 10:05 UTC, when the bench's new turnaround case failed on that RTL (section
2). Its clock-stage database served only to try the ECO flavour stage's new insertion step
(section 3). Nothing else of it is used.

The global-route stage stopped twice (section 5). Each time the stage's script was mended and
``make signoff`` called again in the same clone and build folder at the new commit, where the
stage keys kept synthesis to the clock stage: at 11:38 UTC at ``16e3597`` with 8 threads, and at
12:28 UTC at ``7b50e76`` with 12 threads, the count that runs 013 and 018 used for detailed
routing. The thread count is no stage key.

2. RTL and bench
================

rtl9 changes ``ksch_issue`` and ``ksch_bank``. The rules are stated in the specification,
sections 5.1, 5.4 and 6.2, and in the interface specification, sections 4.2 and 6.3. The design
review record lists the cases as SR-5 and DT-1 to DT-4.

============ ==================================================== ===============================
Case         Change                                               Bench run
============ ==================================================== ===============================
SR-5         Turnaround count kept while the same entry is the    ``test=turnaround``
             oldest column command; the cycle after each command
             of the other direction counts as held
DT-1         Younger row hits wait behind an older active row     ``test=hazards``
             miss on their bank
DT-2         A read behind its port's order does not close a row  ``test=hazards``
             that another pending entry hits
DT-3         A refresh round takes its chip IDs as it starts      ``test=refresh``
DT-4         ``T_RFC_DLR`` holds from one round to the next       ``test=refresh``
============ ==================================================== ===============================

Each directed case fails on the RTL of commit ``59186ec`` (rtl8). The first failure of each kind
in ``RTL_SOURCES=<rtl8> tb/run_bench.sh test=turnaround test=hazards test=refresh`` reads:

.. code-block:: text

   BENCH FAIL: cycle 10765: turnaround limit: lone write, the oldest column request from cycle
     10722, has no WR by cycle 10749, bound 26 (TURN_LIMIT 16, turnaround 4, allowance 6), 14 RDs
     meanwhile, 3 cycles apart
   BENCH FAIL: cycle 18850: older row miss: read of row 211, no ACT by cycle 18850, 28 cycles after
     the last column command of an older hit on its bank at cycle 18822, bound 26 (T_RTP 7, T_RP
     15, allowance 4), 5 younger RDs on the bank meanwhile
   BENCH FAIL: cycle 20104: reads behind held data: bank group 5 bank 0 opened 86 times before
     cycle 20032, while neither read could issue its RD (T_RAS 1, T_RP 1)
   BENCH FAIL: cycle 18528: REF to chip ID 0 with bank group 0 bank 0 open
   BENCH FAIL: cycle 18866: refresh round: REF to chip ID 0 at cycle 18528 without a PREA to it in
     its round
   BENCH FAIL: cycle 23329: T_RFC_DLR: cmd 6 cid 0 bg 0 ba 0 only 167 cycles after cycle 23162,
     needs 255

The turnaround cases also failed on the first mend of commit ``a56d917``, which kept the count in
the cycle after each command of the other direction instead of counting it. With ``TURN_LIMIT``
16 and reads 3 cycles apart against a ``T_RTW`` of 4, the write's WR came 31 cycles after it
became the oldest column request, against a bound of 26, and with ``TURN_LIMIT`` 255 the read's RD
came 289 cycles after, against 280.

On rtl9 the same cases read as below (``tb/run_bench.sh`` at commit ``e88a1d9``), and all 12 bench
runs pass with the workload figures of rtl8 (read and write 2.000 cycles per line, requests
0.933, return 5.21 cycles).

.. code-block:: text

   cycle 10855: turnaround limit: lone write oldest from cycle 10722, WR at 10744, 22 cycles
     later (bound 26), 6 RDs between, spaced 3 to 3
   cycle 12979: turnaround limit: lone read oldest from cycle 12523, RD at 12794, 271 cycles
     later (bound 280), 14 WRs between, spaced 18 to 18
   cycle 17698: older row miss: read, last older hit at cycle 17471, ACT at 17493 (22 later,
     bound 26), column command at 17508
   cycle 18196: older row miss: write, last older hit at cycle 17869, ACT at 17927 (58 later,
     bound 62), column command at 17942
   cycle 20065: reads behind held data: bank group 5 bank 2 opened 1 times before the first WR
     at 19986 (T_RAS 8, T_RP 8)
   cycle 35285: consecutive rounds: T_RFC 20, T_RFC_DLR 200, T_RP 4, T_REFI 774, 4 round
     boundaries, REFs to other chip IDs at least 201 cycles apart across rounds, 201 within

The bench takes at most 12 runs (sign-off's design check read ``14 runs (at most 12)`` when the
cases had runs of their own), so the cases run inside the turnaround, hazards and refresh runs,
each after a core reset that brings the registers back to their reset values.

Sign-off's mutant check on rtl9 with those cases read 25 of 30 (83.3%, bar 85%). Besides the five
kinds that survive on rtl8 too, two mutants of real behaviour survived: ``held_write[21]``
inverted (entry 21 counted as held by turnaround when it is not) and the chip-ID compare of a
PREA stuck at 1 (a PREA marks closed the banks open on other chip IDs). The bench gained two
checks: reads beside a write held by ``T_CCD_L_WR`` alone, with ``TURN_LIMIT`` 0 to 4 and the
write placed in each of the 32 entries in turn, must issue without a gap that no rule explains;
and after a round that left a chip ID out of ``CID_MASK``, reads of the rows left open on it must
get their RDs with no ACT. Each fails on its mutant applied by hand to a copy of the RTL:

.. code-block:: text

   held write in entry 21: no RD for 44 cycles up to cycle 22491, while the oldest column request
     waits for T_CCD_L_WR alone (bound 10)
   cmd 1 cid 0 bg 6 ba 2 row 0x0001e col 0 to an open bank

With them, ``signoff run signoff/ksch.toml --only lock,design,bench,mutants,coverage`` at
``e88a1d9`` passes: mutants 27 of 30 (90%, bar 85%) and 18 of 20 in control logic (90%, bar 70%),
with survivors 9, 19, 22, 92 and 94, the same five kinds as rtl8's (runs/012_mutant_survivors.rst);
coverage 1,303 of 1,303 lines and 495 of 495 branches.

3. ECO flavour stage
====================

The ECO flavour stage gained a core_clk insertion step for this run (flow/eco_vt.tcl). Run 018's
insertion missed the specification's 350 ps by 2.7 ps at SS, with its latest sinks behind an RVT
clock gate of the RTL, while the tree's own buffers are SLVT. Where the latest sink is over
345 ps, the cells on its clock path take a faster flavour, root first, each kept only where the
insertion falls, the skew stays within 76 ps and setup and hold stay at the stage's floors. Cells
that clock some write-lane launch registers or forwarded clocks, but not all launch registers,
are left alone, because the stage does not time the lane pins.

The step was tried on the clock-stage database of the stopped first start, with placement
parasitics estimated again after each swap. It found 4 tree cells common to all 360 write-lane
launch registers and 37 on some lane pin's clock path, read an insertion of 360.2 ps with a
register file's clock pin as the latest sink (skew 61.2 ps), found no cell above that pin with a
faster flavour, and left the tree as it was. Whether the step acts on run 019 is decided by run
019's routed tree.

4. Figures by stage
===================

The table gives run 019's figures at each finished stage beside run 018's (rtl8).

============================================ ==================== ====================
Figure                                       Run 018 (rtl8)       Run 019 (rtl9)
============================================ ==================== ====================
Synthesis, chip area                         16,787.9 um2         17,117.0 um2
Utilization at floorplan                     51.73% (targets)     52.6% (outline)
Setup after placement, scan_en at 0          +2.0 ps              -4.4 ps
Drop estimate at placement, VDD / VSS        1.97% / 2.07%        2.08% / 2.09%
Setup / hold after the clock stage's repair  +0.8 / +8.3 ps       +0.0 / +9.1 ps
Setup / TNS after global routing             -41.6 ps / -0.76 ns  -113.2 ps / -6.78 ns
Global-route overflow                        0                    0
Setup / hold after the global-route repair   +20.0 / +14.7 ps     +17.0 / +11.0 ps
============================================ ==================== ====================

The clock stage's estimate at SS put the ungated core_clk registers at a mean of 323.6 ps and the
gated ones at 292.4 to 347.4 ps, after its trims (the stopped first start: 340.9 ps and up to
359.1 ps). At placement the worst setup paths lie in the issue unit (-4.4 ps, four endpoints).

rtl9 adds 329 um2 of cells, most of it the two pairwise relations of the issue unit (older active
row miss on the bank, other pending hit on the open row). The outline stays as frozen at RTL
freeze, so the starting utilization rises by 0.95 point, to 52.6% in the outline stage's report
(flow/outline.tcl) against the specification's 52%. The own targets check allows 51.5% to 52.5%
at floorplan and will read this run's figure at its end. The locked limits allow the die 25 um2
more than the frozen outline, so the outline cannot grow to bring the figure back to 52%.

5. Global routing
=================

The first global-route repair started from setup at -113.2 ps and -6.78 ns of TNS on global-route
parasitics (run 018: -41.6 ps and -0.76 ns), with 65 slew or capacitance violations at SS and
102 at FF. Its slew split, which had never inserted a buffer on the earlier runs, stopped the
stage at its first buffer:

.. code-block:: text

   slew split: net16544 has 1 loads, left to repair_design
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

The ECO stage meets the same fault and avoids it by a placement pass with every cell locked,
which moves nothing and sets up the legalizer's grid. The global-route repair now does the same
before its split (``16e3597``). On a copy of the stage's database the split then placed its 16
buffers on two nets, one of 88 loads in port 5 and one of 126 in port 3.

The second attempt reached the gate before detailed routing and stopped there:

.. code-block:: text

   grt repair setup round 2:  worst slack max 20.1   worst slack min -9.6
   grt repair after:          worst slack max 10.9   worst slack min 11.0
   grt repair: worst setup 10.9 ps, gate 12.0 ps
   Error: grt_repair.tcl, 152 grt repair: setup under the gate, not ready for detailed routing

Only the hold repair acted between the two figures, so it took 9.2 ps of setup. It now gets the
gate as its setup margin (``repair_timing -hold -setup_margin``, ``7b50e76``), and the stage ran
a third time from its start.

The third attempt passed the gate with setup at +17.0 ps, hold at +11.0 ps and no overflow, and
detailed routing started at 13:01 UTC with 12 threads.

Detailed routing took 1 h 29 min (``Took 5341 seconds: detailed_route``; run 018: 1 h 41 min)
and peaked at 41.8 GB. Its passes left 42,927, 7,367, 5,711, 118, 13, 1, 1, 1, 1, 1 and 0
violations (run 018: 38,983, 5,777, 4,462, 126, 2, 0), and the router ended with 0 violations
and 0 antenna violations (``ANT-0002 Found 0 net violations``), 1,040,778 um of wire (run 018:
941,440 um) and 1,436,171 vias. The route stage ended at 14:31 UTC. The ECO stage had started
its extraction when the make was stopped for this record, so no routed setup figure is read yet.

6. CI
=====

``.ci/run`` on a clean clone of ``7b50e76`` with an empty HOME, beside detailed routing at 12
threads, passed in 4,277 s (``CI rc=0``). Sign-off's design, bench, coverage and mutant checks
passed within it, as did the flow to global placement with its checks and early sign-off.
Every commit after ``7b50e76`` changes records and documents only.

7. What is left
===============

The run stands at its routed database (``5_2_route.odb``, stage key at ``7b50e76``). The ECO repair, ECO routing, ECO flavour and final stages, the sign-off call, the own
scripts, ``make views`` and the per-lane report are to be recorded here.
