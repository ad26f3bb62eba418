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

On rtl9 the same cases read as below, and all 12 bench runs pass with the workload figures of
rtl8 (read and write 2.000 cycles per line, requests 0.933, return 5.21 cycles).

.. code-block:: text

   turnaround limit: lone write oldest from cycle 1478, WR at 1500, 22 cycles later (bound 26)
   turnaround limit: lone read oldest from cycle 3279, RD at 3550, 271 cycles later (bound 280)
   older row miss: read, last older hit at cycle 3928, ACT at 3950 (22 later, bound 26)
   older row miss: write, last older hit at cycle 4323, ACT at 4381 (58 later, bound 62)
   reads behind held data: bank group 5 bank 2 opened 1 times before the first WR at 6431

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
============================================ ==================== ====================

rtl9 adds 329 um2 of cells, most of it the two pairwise relations of the issue unit (older active
row miss on the bank, other pending hit on the open row). The outline stays as frozen at RTL
freeze, so the starting utilization rises by 0.95 point, to 52.6% in the outline stage's report
(flow/outline.tcl) against the specification's 52%. The own targets check allows 51.5% to 52.5%
at floorplan and will read this run's figure at its end. The locked limits allow the die 25 um2
more than the frozen outline, so the outline cannot grow to bring the figure back to 52%.

5. What is left
===============

The run had not finished when this record was written. Its later stages, the sign-off call, the
own scripts, the views and the per-lane report are to be recorded here.
