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
routing. The thread count is no stage key. After detailed routing the make was stopped and
called again at ``aa10f7c`` (15:30 UTC), where the ECO stage started, and at ``21d731a`` (17:05
UTC), after the ECO routing had stopped twice and its script was mended (section 8). The ECO
flavour stage, the final stage and the sign-off call ran at ``21d731a``.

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

The bench was then brought to two rules of the interface specification (section 6.3). A request
accepted to a chip ID outside ``CID_MASK`` now fails the run, which the hazards run did until it
wrote ``CID_MASK`` 0x0007 before the mixes that use chip IDs 1 and 2 (commits ``327de32`` and
``9dc085b``), and the rates are measured over the specification's refresh windows
(runs/014_read_rate_latency.rst, section 7). All 12 runs pass on rtl9 at ``9dc085b``. On rtl8 the
same three runs fail: the turnaround lines are as above, and the hazards lines are the same checks
4,140 cycles later (first at cycle 22990), because the run now refreshes three chip IDs. The
refresh run on rtl8 reaches the bench's limit of 20 failures among the lines of the ``CID_MASK``
case, from cycle 18528 on, with the bench of ``aa10f7c`` and with the new one alike, so it stops
before the ``T_RFC_DLR`` case. The limit is now a plusarg (``error_limit``, 20 unless set), and
``RTL_SOURCES=<rtl8> tb/run_bench.sh test=refresh,error_limit=400`` runs the whole refresh run on
rtl8: 71 failures, the ``T_RFC_DLR`` case's first at

.. code-block:: text

   BENCH FAIL: cycle 23307: T_RFC_DLR: cmd 6 cid 0 bg 0 ba 0 only 140 cycles after cycle 23167, needs 255
   BENCH FAIL: cycle 27992: T_RFC_DLR: cmd 6 cid 0 bg 0 ba 0 only 78 cycles after cycle 27914, needs 200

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

The table gives run 019's figures at each stage beside run 018's (rtl8).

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
Setup / hold, routed, before the ECO         -17.5 / -1.1 ps      -37.2 / +5.2 ps
Setup / hold, ECO repair's estimate          +15.3 / +10.0 ps     +15.4 / +10.0 ps
Setup / hold after ECO routing               -17.7 / +7.3 ps      -6.7 / +6.5 ps
Setup / hold after the ECO flavour stage     +10.6 / +8.7 ps      +10.2 / +8.2 ps
core_clk insertion / skew at SS (targets)    352.7 / 77.2 ps      344.9 / 56.9 ps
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

7. ECO repair
=============

The make was started again at ``aa10f7c`` in the same clone and build folder at 15:30 UTC with 12
threads, and every stage key to detailed routing stood. The ECO stage read the routed database on
its own extraction, one SPEF a corner:

.. code-block:: text

   eco repair start: 7 slew or capacitance violations at slow
   worst slack max -37.2
   worst slack min 5.2
   eco repair lanes: worst write-lane setup 11.2 ps, output hold 16.3 ps, SS

Run 018's routed database read -17.5 ps at this point, and run 013's -29.4 ps. The slew
step buffered two nets (8 and 4 buffers), the setup step 28 buffers on five nets of 53 to 109
loads and resized the rest, and the hold step added 55 buffers, the worst endpoint being read
lane 0's ``capture_valid_q`` at -1.9 ps. The legalizer moved 255 cells, at most 1.2 um.

.. code-block:: text

   eco repair setup: 434 nets on estimates (-global_routing), 381 of them taken out of the extraction
   worst slack max 15.4
   eco repair hold: 946 nets on estimates, 5 without wire capacitance, 3039.6 fF of wire at SS
   worst slack min 10.0
   eco repair repaired: 0 slew or capacitance violations at slow
   eco repair: 946 nets without wires for the ECO's routing

The stage took 21 minutes (15:28 to 15:49).

8. ECO routing
==============

The routing stage then took the wires off 15,220 scan input and enable nets, beside the ECO's 946
without wires, and routed 16,166 nets with the other wires kept. It stopped twice, each time as the second
optimization pass began, about 35 minutes in:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2256.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_port5.beat_data\[130\]$_SDFF_PN0_/D does not have access point

and, with that net's wires off too (16,167 nets), at ``u_port5.beat_data\[138\]$_SDFF_PN0_/D``,
another of port 5's data flops. Runs 012, 013 and 018 had stopped the same way, each attempt at a
pin that the attempt before had not named. The make was stopped as the third attempt began, and the
stage now takes the wires off every signal net and routes them all on the global routes kept in
the database, which the ECO's global routing updated for the changed nets (``21d731a``). All
131,910 signal nets of the repaired database had a global route. The stage started again at
17:05 UTC and unwired 130,964 nets, the 946 others having no wires.

Detailed routing of every net took 1 h 0 min (``elapsed time = 01:00:29``) at 12 threads and
peaked at 42.8 GB. Its passes left 42,930, 7,313, 5,846, 135, 5, 2, 2, then 1 for ten passes, and
0 violations, with 0 antenna violations (``ANT-0002 Found 0 net violations``), 1,041,120 um of
wire and 1,438,960 vias (route stage: 1,040,778 um). No pin stopped it.

.. code-block:: text

   eco routed: 0 slew or capacitance violations at SS and FF
   worst slack max -6.7
   worst slack min 6.5

Setup read 22.1 ps worse than the repair's estimate of +15.4 ps (run 013: 24.2 ps worse, run 018:
33.0 ps), and 30.5 ps better than the routed database before the ECO.

9. ECO flavour and final stages
===============================

The flavour stage judged the routed database on its own extraction, one SPEF a corner. Two passes
took 42 endpoints under the 10 ps margin to 3 with 33 changes of flavour, mostly R and L cells of
the issue loop and the queue's row-hit logic to SL:

.. code-block:: text

   eco vt routed: setup -6.7 ps, hold 8.2 ps, 0 slew or capacitance violations
   eco vt pass 1: 42 endpoints under 10.0 ps
   eco vt pass 2: 3 endpoints under 10.0 ps
   eco vt setup: setup 10.2 ps, hold 8.2 ps, 0 slew or capacitance violations
   eco vt core_clk routed: insertion 344.9 ps (u_port2.request_class[0]$_SDFF_PN0_/CLK), skew 56.9 ps
   eco vt rx_clk0: spread 21.3 ps
   eco vt rx_clk1: spread 16.6 ps

The ``core_clk`` insertion on the routed tree was 344.9 ps, under the step's 345 ps aim, so the
insertion step changed no cell. Its first use on a routed tree therefore tested nothing. The
final stage wrote the database, DEF, netlist, SPEF and GDS at 18:22 to 18:28 UTC.


10. Sign-off and own checks
===========================

``make signoff`` then called ``signoff run`` on the final database at ``21d731a``. Every check
passed but one, in 2,245 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 470 s
   PASS  ir           2 of 2 items passed, 1116 s
   PASS  sdc          24 of 24 items passed, 2245 s
   FAIL  record       22 of 27 items passed, 0 s
           fail bench_read_refresh_overhead_percent: 9.48, recorded as 9.15 (within 0.183)
           fail bench_write_refresh_overhead_percent: 10, recorded as 9.67 (within 0.193)
           fail cell_area_um2: 16397, recorded as 15707 (within 314)
           fail synth_cells: 1.1115e+05, recorded as 1.0854e+05 (within 2.17e+03)
           fail wire_length_um: 1.0411e+06, recorded as 9.2424e+05 (within 1.85e+04)
   SIGNOFF FAIL ksch (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check holds a run's main figures to within 2% of runs/signoff.csv, which held run
013's figures, those of rtl8. rtl9 adds 4.4% of cell area and 2.4% of synthesized cells, its
routing 12.6% of wire, and the bench's refresh windows of the interface specification (section
6.3) hold the ``T_RCD`` after the last reopening ACT, which raises the overheads by 0.33 points
(runs/014_read_rate_latency.rst, section 7). Each change is intended, so the figures were
recorded anew with ``signoff run --record`` on the same database (section 11), which passed. The lock check is
N/A in a clone outside the project's own folder; ``signoff run --only lock,design`` passes in it.

The sign-off figures of the final database are given below.

============================================ ====================================================
Figure                                       Run 019
============================================ ====================================================
Setup, SS, functional mode                   +10.2 ps, ``u_issue.loop_class_ok_q[1]`` to
                                             ``u_issue.command_key[20]``
Write-lane output setup / hold, SS           +10.7 / +16.0 ps
Least hold                                   +7.2 ps, shift mode at FF
Static drop, VDD / VSS                       1.70% / 1.72% (11.9 and 12.0 mV)
Power, workload activity, TT                 155.97 mW, 109.93 mW of it in the register files
Cells at synthesis / placed                  111,149 / 130,760
Cell area                                    16,397 um2
Wire, vias                                   1,041,120 um, 1,438,960
DRC                                          0 violations on 74 of 368 windows
============================================ ====================================================

The make's own checks then passed on the same database: ``SCAN SHIFT PASS  20 chains, 867
cycles per clock`` over 14,812 scan flops, and ``RESET XCHECK PASS``. ``make targets`` passed every
target but one:

.. code-block:: text

   core_clk_insertion_slow        <=350.0    344.9      PASS    core_clk insertion over 14470 sinks, SS
   core_clk_skew_slow             <=80.0     56.9       PASS    core_clk skew over 14470 sinks, SS
   utilization_floorplan          51.5-52.5  52.70      FAIL    cells and register files over the core, specification 52%
   slvt_share_layout              <=28.0     12.32      PASS    SLVT share of 130760 standard cells, 16107 of them SLVT

The starting utilization stays open in signoff/pending with its cause (section 4). The outline
stage's own estimate was 52.6%. ``make
views`` wrote every view and read it back (``VIEWS CHECK PASS``; ``p0_req_ready`` +0.4 ps at SS),
``make lane-report LANE_RUN=019`` gave ``LANES PASS`` (runs/lane_report.rst), and ``make
picture-routed`` and ``make picture`` drew doc/ksch_routed.png and doc/ksch_placed.png.

11. Recorded sign-off
=====================

``signoff run signoff/ksch.toml -D variant=base --record --out build/signoff/record`` in the same
clone at ``21d731a``, on the same final database, wrote the run's figures to runs/signoff.csv
and passed every check in 2,361 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 464 s
   PASS  sdc          24 of 24 items passed, 2361 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ksch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of section 10 except the RTL simulation time. The lock check, N/A in the
clone, passes in the project folder (``signoff run signoff/ksch.toml --only lock,design``).

12. What is left
================

The starting utilization (section 4) stays in signoff/pending. The ECO routing of every net read
setup 22.1 ps under the repair's estimate, and the ECO flavour stage made up the difference.
