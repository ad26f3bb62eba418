.. ============================================================================
.. 016_ci_time.rst : time of make ci, step by step
.. ============================================================================

==================================
Run 016: time of make ci by step
==================================

1. Steps
========

CI (``.ci/run``) calls ``make ci``, which ran its six prerequisites one after another: the
``function`` checks of sign-off (``lock``, ``design``, ``bench``, ``mutants``, ``coverage``), the
two bench cases, the reset check and its case, ``flow-ci`` (synthesis, floorplan and global
placement, then ``scripts/check_flow.tcl`` in each mode and ``scripts/check_floorplan.tcl``) and
``early`` (``signoff run --early`` on the global placement). A CI rehearsal of commit ``29ad8dd``
(``.ci/run`` from a clean clone with an empty HOME, ``nice -n 10``, ``NUM_CORES`` 8, the bench's
own four threads, no CPU pinning on this 15-core machine) took 2,754 s against the aim of 20
minutes. Its steps are timed below from the file times of its build folder and the tools' own
elapsed lines.

=============================================== ======= ==========================================
Step                                            Time, s Note
=============================================== ======= ==========================================
``function``                                        296 sign-off's checks side by side: design 8 s,
                                                        bench 86 s, coverage 130 s, mutants 296 s
``bench-cases``, port_copy_stale                    380 bench build and one run
``bench-cases``, queue_flag_stale                   424 of which 396 s compile one C++ file
``reset-xcheck``                                      5
``reset-xcheck-cases``                               18
Synthesis                                           492 Yosys 470.5 s at 107% CPU
Floorplan                                           111
Global placement (3_1 to 3_3)                       702 ``3_3_place_gp`` 665.5 s at 225% CPU
``check_flow.tcl``, func and shift                   78
``check_floorplan.tcl``                              15
``early``                                           231 placement 21 s, timing checks 231 s
Total                                             2,754
=============================================== ======= ==========================================

The flow's own path (synthesis, floorplan, global placement, then ``early``) is 1,536 s of the
total. The other steps need neither the flow nor each other, and take 1,123 s in series. The bench
cases build the whole bench twice on patched copies of the RTL, and the second build spent 396 s
of its 424 s compiling one C++ file on one thread.

2. Change
=========

``make ci`` now calls one make at three jobs. The flow runs as one job (``ci-flow``), and the
function checks, the bench cases and the reset checks take the other two. Once global placement is
done, ``flow-ci``'s checks and ``early`` run side by side, since both only read
``3_3_place_gp.odb``. No check changes, and every step of the old target still runs.

Each make that calls ORFS runs with ``-j 1``. ORFS's Makefile has no ``.NOTPARALLEL``, so with a
job server it would start the goals of one call (``do-yosys do-1_synth``, the floorplan and the
global placement steps) at once. The ``--output-sync`` option keeps the output of each step in one
piece, so each step's lines now appear in the CI log when it ends, in the order the steps end.

3. Runs at three CPUs
=====================

Both runs were made from a clean clone in a folder of their own, as ``HOME=$(mktemp -d)
.ci/run`` with ``CI=true``, ``NUM_CORES=3``, ``BENCH_JOBS=3``, ``nice -n 10`` and
``taskset -c 12-14``, on this machine beside other work. The run before the change is commit
``29ad8dd``, the one after it commit ``85e815a``. The table gives each step's time and the time of
the whole run, which after the change is less than the sum because the steps overlap.

=============================================== =========== ===========
Step                                            Before, s   After, s
=============================================== =========== ===========
``function``                                    935         1,584
``bench-cases``, both                           759         1,741
``reset-xcheck`` and its case                   24          81
Synthesis                                       529         941
Floorplan                                       104         187
Global placement                                782         987
``check_flow.tcl`` and ``check_floorplan.tcl``  96          211
``early``                                       489         598
Total                                           3,719       2,714
=============================================== =========== ===========

The change took 1,005 s (27%) off the run at three CPUs. After it, the flow and early set the
total: global placement ended 2,115 s after the start and early 598 s later, while the side steps
had ended at 1,741 s. Three CPUs are short for three jobs, so every step after the change took
longer than the same step alone before it (Yosys 898.8 s at 59% CPU against 505.1 s at 104%,
global placement's ``3_3_place_gp`` 939.1 s against 755.0 s). Both runs passed every step, with
``SIGNOFF PARTIAL`` and four checks passed in each sign-off call.

4. Rehearsals of later commits
==============================

The ci target then ran three times on clean clones with an empty HOME, each beside other
work, so none of the times is the CI machine's. The bench cases grew from two to six, with the bad RTL
copies of the register copies and the drain bound.

=========== ======================== ============ =========================================
Commit      Ci target                Time, s      Beside it
=========== ======================== ============ =========================================
``d4f231f`` in series                4,449        run 013's placement and clock stage
``cc1b8e7`` three jobs               3,116        run 013's detailed routing at ten threads
``2fbf32e`` three jobs               1,925        run 013's ECO stage for its first half
=========== ======================== ============ =========================================

5. Estimate at full size
========================

On the CI machine the side steps (296 s and 23 s for the function and reset checks, 804 s for the
bench cases, in the rehearsal) end well before global placement (1,305 s), so ``make ci`` should
take about the flow's path, 1,536 s, plus what the side steps cost the flow in CPU. This is an
estimate from the rehearsal's step times: the change was not run at full size, and a CI run on it
is the first measurement.

6. CI's own runs
================

CI ran ``.ci/run`` at each landing on a clean checkout on this machine, with no flow run beside it.
The last landing before the change of section 2, the first after it and the two landings after
that give:

=========== ======================== ============
Commit      Ci target                Time, s
=========== ======================== ============
``29ad8dd`` in series                2,572
``d8047c0`` three jobs               2,254
``f5a9cac`` three jobs               2,613
``4ed8a48`` three jobs               1,892
=========== ======================== ============

Between ``d8047c0`` and ``4ed8a48`` no step of the ci target changed: the Makefile's changes
there touch only the ECO stages, and the sign-off configuration gained one crossing entry. Yet the
same target took 2,613 s at one of those landings and 1,892 s at the next, so one CI run does not
measure a change of a few minutes, and the figures above differ by more than the change of
section 2 explains. Read against each other, the first two rows show the three jobs taking 318 s
(12%) off CI's own run, less than the rehearsals at three CPUs showed, and the run still 1,054 s
over the aim of 20 minutes; the last row is 692 s over it. The flow's path alone was estimated at
1,536 s, and the run took 718 s more than that. The side jobs' share of the machine is the likely
cause, but CI keeps no log of a passing run, so the split by step was not measured there.

7. What is left
===============

The flow's path is still over 20 minutes. Its long steps are synthesis (Yosys 470 s, one thread)
and global placement (666 s), which is timing driven and routability driven and ran 11
routability iterations without reaching its congestion target (``GPL-0089``). Both are settings of
the flow, not of the CI target, and are unchanged here. The figures vary with the machine's load:
the same global placement took 923 s in an earlier rehearsal of another commit and 1,107 s in run
012's own flow.

8. Bench build and bench cases
==============================

One bench build took 480.5 s (``BENCH_JOBS=3 tb/run_bench.sh test=workload`` from an empty
``build/bench``, commit ``aa10f7c``). Verilator's report gives the split between conversion and
the C++ compile::

   - Verilator: Walltime 479.901 s (elab=0.100, cvt=10.223, bld=469.002); cpu 11.352 s on 3 threads; allocated 372.258 MB

Timed file by file, one compile took 463.3 s of it on one thread. That file,
``Vksch_tb___024root__0.cpp`` (8.6 MB), holds the coroutine of the bench's initial block with
every test task inlined into it, one function of 114,695 lines. The other 16 compiles took 63.8 s
together. GCC's time report for the file at Verilator's ``-Os`` puts 137.5 s of its 417.9 s in
points-to analysis and 95.5 s in the incremental SSA update. Verilator's ``--output-split`` and
``--output-split-cfuncs`` split the other files and functions but leave this coroutine whole, so
they saved little. At ``-O0`` the same file compiles in 46 to 48 s.

The bench now compiles its C++ at ``-O0`` (``-CFLAGS -O0``, which comes after Verilator's own
``-Os`` on the compile lines). The split options are not kept, because at ``-O0`` they gave
nothing. The three settings were each timed with the same command from an empty ``build/bench``,
and the time includes the one run.

================================================================ =========== ==================
Setting                                                          Command, s  Largest compile, s
================================================================ =========== ==================
As before                                                        480.5       463.3
``--output-split 5000 --output-split-cfuncs 2000``               441.3       419.7
The same with ``-CFLAGS -O0``                                    68.9        46.0
``-CFLAGS -O0`` alone (kept)                                     67.3        48.1
================================================================ =========== ==================

At ``-O0`` all twelve runs pass as before, and each run's log is the same as before, byte for
byte, apart from Verilator's own lines of wall time and speed (the lines that start with ``- ``).
The figure lines of ``test=workload`` and the log of ``test=hazards`` are among them. The twelve
runs take 32.0 s of simulation instead of 4.7 s.

The bench cases used to run one after another, each building in ``build/bench``, so two of them
could not run at once. ``tb/run_bench.sh`` now takes its build folder from ``BENCH_BUILD``
(``build/bench`` unless set). ``bench-cases`` depends on one target per case
(``bench-case-NAME``), and each builds on one thread (``BENCH_JOBS=1``) in ``build/NAME/bench``,
so that the job server of ``make ci`` spreads the cases over its three jobs. Each target still
fails when its run passes and when its log lacks the case's message. The times of the commands
before and after the change are given below.

=============================================== ========================= ======== ========
Command                                         Setting                   Before,  After,
                                                                          s        s
=============================================== ========================= ======== ========
``BENCH_JOBS=3 tb/run_bench.sh test=workload``  one build, one run        480.5    67.3
``BENCH_JOBS=3 tb/run_bench.sh``                one build, twelve runs    488.7    72.4
``make bench-cases``                            before in series at       2,452.2  245.7
                                                ``BENCH_JOBS=3``, after
                                                at ``-j 2``
=============================================== ========================= ======== ========

Before the change each case took 393 to 440 s. After it every case failed with its own message,
two at a time, in about 80 s a case, and each failed at the same simulation time as before (for
example cycle 2861 of ``test=backpressure`` for ``port_ready_late``). With the run of one case
replaced (``make bench-case-port_ready_late port_ready_late_run=test=classes``), the run passed and
the target failed with ``port_ready_late passed``.

The runs were made on this machine beside other work (an OpenROAD ECO stage at 12 threads and,
for part of the time, another bench build), so none of the times is the CI machine's. ``make ci``
was not run, and its time after the change is not measured.

9. Rehearsal
============

A clean clone of ``84298c1``, which holds both changes, ran ``.ci/run`` with an empty HOME,
``NUM_CORES=4``, ``BENCH_JOBS=3`` and ``nice -n 10``, beside detailed routing of run 019 at 12
threads, and passed in 866 s (``CI rc=0 seconds=866``). Within it sign-off's function checks
passed (bench 79 s, coverage 83 s, mutants 296 s, 27 of 30 and 18 of 20 caught), every bench case
failed with its message, and the flow to global placement passed its checks and early sign-off.

A clean clone of ``eb04785``, with run 019's records and the documents at its figures, ran
``.ci/run`` the same way on an otherwise idle machine and passed in 880 s (``CI rc=0
seconds=880``), and a clean clone of ``947c4c5``, with the bench's failure limit as a plusarg,
passed in 831 s.
