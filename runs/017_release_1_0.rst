.. ============================================================================
.. 017_release_1_0.rst : release 1.0 of ksch
.. ============================================================================

==========================
Release 1.0 of ksch
==========================

1. Release
==========

Release 1.0 is the tag ``v1.0``. It holds the RTL (rtl8), the bench, the constraints of both
modes, the flow from synthesis to the final database with its three ECO stages, and the scripts
that build and read back the hand-off views. Its design is run 013 (runs/013_closure_pass.rst),
which ``make signoff`` judges SIGNOFF PASS in both modes.

2. Verdict
==========

``make signoff SIGNOFF_ARGS=--record NUM_CORES=10`` on run 013's final database, at commit
``da3a345``, ended so:

.. code-block:: text

   SIGNOFF PASS ksch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS  20 chains, 860 cycles per clock
   RESET XCHECK PASS
   TARGETS PASS

The main figures of that run are given below. The README lists every target.

============================================ ==================== ==================================
Figure                                       Specification        Run 013
============================================ ==================== ==================================
Setup, SS, func                              0 or more            +10.3 ps
Hold, every mode and corner                  0 or more            +6.4 ps
core_clk insertion and skew, SS              350 ps, 80 ps        345.0 ps, 68.0 ps
Read-lane spread, lane 0 / lane 1, SS        25 ps                21.3 ps / 9.0 ps
Write-lane window margin, SS / FF            0 or more            +10.5 ps / +16.0 ps at least
Static drop, VDD / VSS                       2.5%                 1.65% / 1.70%
Power, workload activity, TT                 -                    155.22 mW
Standard-cell area                           -                    15,707 um2
============================================ ==================== ==================================

Figures of paths through the register files rest on their typical-only Liberty and are
estimates, as is their share of the power and drop.

3. Views
========

``make views`` at commit ``27200a2`` built these views of run 013's final database into
build/views/, and ``make views-check`` read each one back with ``VIEWS CHECK PASS``.

=============================== ==============================================================
View                            Read back
=============================== ==============================================================
GDS (ksch.gds)                  Written by the flow's final stage, copied
LEF abstract (ksch.lef)         ``LEF PASS``, 3,106 pin shapes, none missing or extra
Liberty, func at SS, FF and TT  ``LIBERTY PASS`` each, within 1.0 ps or 2% of the database
Liberty, shift at SS and FF     ``LIBERTY PASS`` each
Netlist, with supply pins       ``NETLIST PASS``
Netlist, without supply pins    ``NETLIST PASS`` in func and in shift
SPEF at SS, FF and TT           One rule set for all corners
SDC of func and shift           The project's constraints of each mode
=============================== ==============================================================

The per-lane report, runs/lane_report.rst, comes from ``make targets`` on the same database and
gives ``LANES PASS``.

4. How the run was built
========================

Run 013 was built in one build folder from empty, stage by stage, at the commits that its record
names (placement at ``08181bc``, the clock stage to detailed routing at ``8da1002``, the ECO's
repair at ``d8047c0``, its routing at ``67b700f``, the flavour stage at ``3ea7fb2``), with 8 to 12
threads by stage. A stage runs again when the content of its inputs changes, and at the tag every
stage's inputs are those of its run. No run from an empty build folder at the tag itself has been
made, and whether the router gives the same result at another thread count was not checked. Run
018 rebuilds the tag from an empty build folder (runs/018_release_rebuild.rst). It reached the
final database, where the scan shift, the reset check, the views' read-back and the per-lane report
pass, and ``make targets`` misses core_clk insertion at SS (352.7 ps against 350 ps); its sign-off
call is to be run again.

5. Open
=======

Two rows stand in signoff/pending. ``ksch_core_clk``: core_clk insertion 352.7 ps at SS in run
018 against 350 ps (run 013: 345.0 ps). ``ksch_read_rate_latency``: the bench reads 2.001 cycles per
line at read latencies of 44 and 45 cycles, against 2.0, because 32 entries leave no other read
to issue after a refresh round. With 34 entries it reads 2.000 (runs/014_read_rate_latency.rst).
CI takes about 44 minutes against an aim of 20 (runs/016_ci_time.rst).
