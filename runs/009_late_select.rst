.. ============================================================================
.. 009_late_select.rst : rtl7 at placement and the clock tree's buffers
.. ============================================================================

==========================================================
Run 009: late grant select, per-entry command flags, tree
==========================================================

1. Runs
=======

* 009a, variant ``rtl7``: the RTL of commit ``66d51b2``, ``make place FLOW_VARIANT=rtl7
  NUM_CORES=6``. Its synthesis ran with the reset pins' input delay of commit ``59e463c``
  and its stitch without the ``scan_out`` buffer of ``3343dcf``; neither touches the
  register paths below. The placement report was written again on its database with the
  ``flow/timing.tcl`` of ``3343dcf``.
* 009b: the tree stage alone (``do-4_1_cts``, slow corner) on 009a's placed database, three
  times: ck0 with the flow of ``3343dcf`` (LVT tree buffers), ck1 with SLVT tree buffers, ck3
  with SLVT buffers and the ``flow/forward.tcl`` and ``flow/clock_post.tcl`` of ``018421f``.
  Figures from ``scripts/targets.sh`` on placement parasitics, not for sign-off.

2. RTL changes
==============

The worst register paths of rtl6 at placement crossed units, and each unit is mapped alone with
its inputs taken as arriving at the clock edge, so the late signal was not put at the last gate
(run 008, section 4):

* The read-out grant from ``u_rdata`` into a port's registered read-out condition (-111.7 ps).
  The port now prepares the next request state for a grant and for none, and the grant selects
  between them in ``ksch_late_select``, which synthesis keeps as a module of its own.
* ``command_valid`` through the queue's entry frees into the issue unit's readiness (-97 ps). The
  issue unit now registers one read flag and one write flag an entry from the grant, and the
  queue's next entry state takes them in place of the decode of the operation and entry number.
  An assertion in the queue compares the flags with that decode in every cycle; it fails on
  ``tests/cases/queue_flag_stale.patch`` (``make bench-cases``).

Synthesis also keeps the two lanes' valid registers apart. Bench 12 of 12, coverage, and mutants
pass on this RTL (``make function``). Cells at synthesis 109,828 (rtl6: 110,760).

3. Placement (009a)
===================

Setup at SS, ideal clocks, placement parasitics, 5% derates and 35 ps of uncertainty:

======================================== ============ ============
Figure                                   rtl6 (007b)  rtl7 (009a)
======================================== ============ ============
Worst setup, all endpoints               -180.8       -212.3
Worst setup, write-lane pins aside       -111.7       -133.9
Same, scan_en held at 0                  -            -33.9
Total negative, scan_en at 0, pins aside -            -0.63 ns
Static drop estimate, VDD and VSS        3.33, 2.78%  3.41, 3.40%
======================================== ============ ============

With scan_en held at 0, as in sign-off's functional mode, the worst register path is
``u_queue.entry_valid`` into ``u_issue.loop_ready_q`` (-33.9 ps, 30 endpoints), then
``u_queue.accept_valid`` into port 0's registered condition (-25.2 ps); no other endpoint
misses. The flow leaves scan_en free, so that shift paths get hold repair, and at this placement
its net into the scan inputs reads up to -96.2 ps against the functional period (input delay
500 ps, a placement buffer chain, and the scan flop's setup); the summary without case analysis
is dominated by it. The write-lane pins (-212.3 ps) are timed against forwarded clocks that need
the tree (section 4).

4. Tree stage (009b)
====================

Arrival of core_clk's rising edge at SS by the number of tree levels and clock gates above a
sink (own analysis on the tree-stage databases):

============================== ================= ================= =================
Sinks                          ck0, LVT          ck1, SLVT         ck3, SLVT, fixes
============================== ================= ================= =================
Ungated registers, 9 levels    399-445, mean 416 342-409, mean 356 342-413, mean 356
Write-lane launch registers    456-474, 10 lev.  405-419, 10 lev.  in the row above
Gated registers, 7 levels      356-406           308-357           308-357
Register-file clock pins       415-451           283, 355-416      355-423
============================== ================= ================= =================

==================================== ============= ============= =============
Target (limit)                       ck0           ck1           ck3
==================================== ============= ============= =============
core_clk insertion, SS (350)         474.2         419.2         423.1
core_clk skew, SS (80)               118.5         136.3         115.1
core_clk insertion, skew, FF         279.9, 72.6   266.8, 87.2   270.6, 70.9
tx0 margin, SS and FF                -1.6, 12.7    -1.5, 12.7    -0.8, 13.1
tx1 margin, SS and FF                -7.1, 20.6    -5.1, 21.9    -2.8, 22.6
rx0, rx1 write hold, FF              -99.9, -48.9  -97.6, -71.5  -97.6, -71.5
==================================== ============= ============= =============

SLVT tree buffers take about 60 ps off every register's arrival. The write-lane sub-tree hung a
level deeper than the rest of the tree, and its registers were the latest sinks; it now hangs
one level higher. With SLVT buffers one register file's clock pin was put on a clock gate's input
net at level 5 (283 ps), since a clock gate counted as a register of a leaf; clock gates now
make a net a branch. These three are in ``018421f``. The write-lane pins come within 3 ps of
their windows at SS with separate valid registers (rtl6: -59.1 and -89.0 ps). Still open:
insertion and skew at SS (the registers of one depth spread over 71 ps), the read lanes'
spreads and the register-file write hold of the read lanes.

5. Flow from the commit
=======================

``make grt FLOW_VARIANT=base NUM_CORES=8`` at commit ``018421f`` was started after these
results; its figures follow in the record that reports it.
