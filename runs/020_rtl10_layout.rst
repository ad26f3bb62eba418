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
