.. ============================================================================
.. 014_read_rate_latency.rst : read rate near the longest read latency
.. ============================================================================

================================================
Run 014: read rate near the longest read latency
================================================

1. Runs
=======

* 014a: the committed bench on rtl7, ``tb/run_bench.sh test=workload,read_latency=N,seed=S``
  for N = 43, 44 and 45 and S = 1 to 3. The option fixes the PHY model's read latency, with its
  jitter of up to one cycle and the seed's lane phases, so that word 0 reaches the lanes up to
  47 cycles after its RD leaves, near the interface specification's 48 cycles. Run 001 did the
  same with edited copies of the bench. At N = 46 and 47 (seed 1, 014b) the PHY model's own
  check fails the run, because word 0 then comes later than 48 cycles.
* 014b: a copy of the bench outside the repository that prints, every cycle, the queue's valid,
  issued and not-issued read entries and the issue unit's readiness, and every gap above two
  cycles that the rate counts. Seeds 1 to 3 at N = 43, 44 and 45, seeds 1 and 2 at N = 40.
* 014c: the same copy with ``ENTRIES`` set to 34 in ``rtl/ksch.sv``, N = 44 and 45, seeds 1 to 3.

2. Figures
==========

The read rate of the workload run (``read_cycles_per_line``, between refresh windows) is given
below by latency and seed.

=========== ========== ========== ========== ===================================
Latency     Seed 1     Seed 2     Seed 3     Run
=========== ========== ========== ========== ===================================
43          2.000      2.000      2.000      014a, 32 entries
44          2.000      2.001      2.001      014a, 32 entries
45          2.001      2.001      2.001      014a, 32 entries
44          2.000      2.000      2.000      014c, 34 entries
45          2.000      2.000      2.000      014c, 34 entries
=========== ========== ========== ========== ===================================

The bench's lines for latency 44 (014a)::

    test=workload,read_latency=44 PASS     0.7 s
    test=workload,read_latency=44,seed=2 FAIL     0.9 s  BENCH FAIL: cycle 11518: read rate 2.001 cycles per line, bound 2.00
    test=workload,read_latency=44,seed=3 FAIL     0.8 s  BENCH FAIL: cycle 11518: read rate 2.001 cycles per line, bound 2.00

Every failing run loses exactly two cycles, in one gap of four cycles between RDs, 8 to 12
cycles after the first refresh window of the read stream ends. All other gaps are two cycles.
At latency 44, seed 2, the rate counts 3,884 cycles over 1,941 gaps (2.00103), against 3,884
over 1,942 (2.000) for seed 1. The read stream holds one refresh window. The run's second
falls in the write stream, where an entry is freed when its WR issues, and costs no cycle.

The entries in steady state between the windows (014b) are given below. 31 entries are valid,
because a request is taken only while an entry is free after the one in the match stage
(specification, section 4.1).

============ ======================= ======================== ==============
Latency      Reads issued, in flight Reads valid, not issued  Rate, seed 2
============ ======================= ======================== ==============
40           24 to 25                6 to 7                   2.000
43           26                      5                        2.000
44           26 to 27                4 to 5                   2.001
45           27                      4                        2.001
============ ======================= ======================== ==============

3. Cause
========

The gap, from 014b at latency 44, seed 2: the refresh round reopens its banks at the
``T_FAW`` rate, and its last two ACTs, at cycles 5155 and 5157, open bank 2 of bank groups 2
and 3. The window ends with the RD at 5158. The next RDs use rows opened earlier, at 5160,
5162, 5164 and 5166, and then the RDs to the two late banks issue at 5170 and 5172, ``T_RCD``
(15) after their ACTs. In the grant cycles of the gap the buffer holds
31 valid entries: 26 or 27 reads in flight and four not issued. Two of the four are the oldest
reads of ports 0 and 1, waiting for ``T_RCD``, and the other two are the next reads of the same
ports, held by the rule that an RD issues only after every older request of its port
(specification, section 5.4). Every read of the other four ports has issued, and the next
request enters an entry freed by a landing only as the gap ends.

The measure is not the cause. The bench computes the figure as the interface specification
defines it (section 9.3): a span starts at the first column command after a window, and the
window ends at the first column command after the last ACT that reopens a bank closed by the
round (specification, section 6.3). The ``T_RCD`` of that ACT's bank therefore falls in the
span, whatever the latency, and the definition gives no ground to end the window later. The
start-up (the stream's first 64 RDs are not counted) and the end of the stream give no gap.

The shortfall is in the design at 32 entries. A read holds its entry from acceptance until it
has landed on both lanes: three cycles from grant to pins (specification, section 5.5), the read
latency, and a few cycles for word 1, the Gray crossing and the queue's register
(specification, sections 6.3 and 7.1). At one RD every two cycles, 26 to 27 entries hold reads
in flight at a latency of 44 cycles and 27 at 45 (014b), about 53 cycles each, and about 29
would at the specified 48. Of the 31 valid entries, 4 or 5 remain for reads not yet issued,
which covers the steady state, where the heads of the six ports sit on different bank groups. After a refresh round two of them can
wait for ``T_RCD`` with their ports' next reads behind them, and nothing else is left to issue.
At latency 43 and below the look-ahead is 5 entries or more and no run loses a cycle. With 34
entries (014c) the gap is filled at 44 and 45 cycles.

4. Change that would close it
=============================

``ENTRIES`` = 34 closes the measured cases, within the accepted 24 to 48. By the
specification's sizes (section 10, about 102,000 cells at 32 entries and 91,000 at 24), an entry
costs about 1,400 cells, so two entries cost about 2,800 cells, 2.6% of the 109,589 cells of
rtl7's synthesis (run 010c). This is an estimate, because no synthesis at 34 entries was run.
The pair relations grow from 496 to 561 bits each, and the issue loop's level budget at 34
entries is not checked. At the 48-cycle latency about two more entries are in flight than at
44, so 36 entries (about 5,600 cells) would keep there the look-ahead that 34 give at 44. Neither the change
nor a run at 48 cycles was made: the RTL is frozen at rtl7, and the cell count is already over
the locked 100,000 (``ksch_cells_planned``).

5. Left open
============

The pending row ``ksch_read_rate_latency`` stays open with the figure of 014a. The PHY model
holds word 0 within 48 cycles only up to a latency setting of 45 with its jitter, so the
specified limit itself was not run. The 014b and 014c figures come from a copy of the bench with
added prints and, for 014c, a changed parameter, built outside the repository.

6. rtl8
=======

The release RTL, rtl8, adds registered copies that assertions hold equal to their originals, so
its cycle behaviour should match rtl7's. ``tb/run_bench.sh test=workload,read_latency=N,seed=1``
for N = 43, 44 and 45 on the RTL of tag ``v1.0`` gave the same figures as 014a's seed 1:

.. code-block:: text

   test=workload,read_latency=44,seed=1 PASS     0.6 s
   test=workload,read_latency=45,seed=1 FAIL     0.5 s  BENCH FAIL: cycle 11525: read rate 2.001 cycles per line, bound 2.00
   test=workload,read_latency=43,seed=1 PASS     0.5 s

Seeds 2 and 3 were not run on rtl8.

7. Windows of the interface specification
=========================================

The interface specification (section 6.3) ends a refresh window at the first column command
``T_RCD`` or more cycles after the last ACT that reopens a bank closed by the round, and the
bench now measures the rates over those windows. It takes the ``T_RCD`` in force when that ACT
leaves, which in the workload run is the reset value of 15. Under the earlier windows, which
ended at the first column command after that ACT, the RDs of the banks reopened last came in the
span (section 3). By the cycles traced there (latency 44, seed 2), the window would now end with
the RD at 5172, 15 cycles after the ACT at 5157, so the four-cycle gap before the RD at 5170 would
fall inside it. That run was not repeated.

The runs are on rtl9, seed 1. The figures after come from the bench of commit ``95bc0fe``, and
the default run gives the same figures on the bench of commit ``9dc085b``::

    tb/run_bench.sh test=workload test=workload,read_latency=44 test=workload,read_latency=45

The figures before come from the same three runs on the bench of commit ``aa10f7c``, called
together with its other bench runs. The default run has a read latency of 39 cycles.

The workload figures before and after the change are given below for each read latency.

====================================== ======== ======== ======== ======== ======== ========
Figure                                 39       39       44       44       45       45
                                       before   after    before   after    before   after
====================================== ======== ======== ======== ======== ======== ========
``read_cycles_per_line``               2.000    2.000    2.000    2.000    2.001    2.000
``write_cycles_per_line``              2.000    2.000    2.000    2.000    2.000    2.000
``request_cycles_per_request``         0.933    0.933    0.933    0.933    0.933    0.933
``read_cycles_per_line_whole_run``     2.164    2.164    2.164    2.164    2.165    2.165
``write_cycles_per_line_whole_run``    2.186    2.186    2.186    2.186    2.186    2.186
``read_refresh_overhead_percent``      9.15     9.48     9.10     9.43     9.19     9.52
``write_refresh_overhead_percent``     9.67     10.00    9.67     10.00    9.67     10.00
Verdict                                PASS     PASS     PASS     PASS     FAIL     PASS
====================================== ======== ======== ======== ======== ======== ========

The whole-run rates do not depend on the windows and are unchanged. Each window now also holds
the ``T_RCD`` of the banks reopened last, and the overheads rise by 0.33 points. The failing line
before, at latency 45, was::

    test=workload,read_latency=45 FAIL     0.4 s  BENCH FAIL: cycle 11525: read rate 2.001 cycles per line, bound 2.00

With the new windows ``tb/run_bench.sh --faults`` still fails every deliberate fault, including
``fault=rate_bound`` (read and write rates of 2.000 against 1.99) and ``fault=refresh``. Seeds 2
and 3 and a read latency of 43 were not run with the new windows.
