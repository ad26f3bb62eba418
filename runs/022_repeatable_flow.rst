.. ============================================================================
.. 022_repeatable_flow.rst : a flow that repeats from a clean checkout
.. ============================================================================

==================================================
Run 022: a flow that repeats from a clean checkout
==================================================

1. Failure
==========

A clean checkout of commit ``5a2b92c`` stopped in ``make signoff`` at the global-route gate on
two machines outside this project's machine. The first setup round of ``flow/grt_repair.tcl``
reached its margin of 20 ps, and the hold steps after it took setup under the gate of 12 ps:

.. code-block:: text

   grt repair after: 0 slew or capacitance violations at fast
   Error: grt_repair.tcl, 154 grt repair: setup under the gate, not ready for detailed routing

Here a clean clone of the same commit at the Makefile's default of 8 threads passed the gate at
+20.1 ps, after two setup rounds, with hold at +14.6 ps. Run 020, at 12 threads, had passed it at
+19.2 ps. The flow gave another result on each machine, and the stage had no step for setup lost
after its hold repair.

2. Causes
=========

Synthesis did not repeat. Five clean syntheses of rtl10, at 8 and 12 threads and with or without
``YOSYS_MAX_THREADS=1``, gave netlists of 17,103.5 um2 and 712,158 lines each, with other names
from line 324,059 on. With the private names replaced by one placeholder, the sorted lines of all
five are identical, and so are those of the two syntheses of the changed flow below. RTLIL
written at seven points of ``flow/synth.tcl`` in two syntheses was identical up to and including the ABC mapping, and
differed after ``splitnets``, ``opt_clean -purge`` and ``rename -enumerate``. Inside the mapping
session the order of the design's objects differs from run to run, though their content does
not, and the wire names that those passes keep and the numbers that ``rename`` gives follow that
order. Each change below was tried in two syntheses, and only the last made them repeat. The
write and read back of the third and fourth rows took place inside the mapping session.

======================================================== ========================================
Change                                                   Netlists of two syntheses
======================================================== ========================================
``YOSYS_MAX_THREADS=1``, ABC calls one at a time         differ from line 324,059
``read_slang --threads 1`` as well                       differ
Design written and read back before ``rename``           differ from line 325,144
Design written and read back right after ABC             differ
Netlist steps in a fresh Yosys on the mapped design      identical, with identical ``1_synth.odb``
======================================================== ========================================

Each name change moves cells in placement and everything after it. The two clones of ``5a2b92c``
at 8 threads and of the pinned count at 12 threads, each with its own synthesis, read -5.3 and
-6.6 ps of setup at placement. The thread count itself did not change the placement: global
placement of one netlist at 8 and at 12 threads stopped after 1,632 iterations with the same
HPWL, and the two databases are identical byte for byte, as are two placements of another netlist
at 12 threads. The later stages were not compared at two thread counts. The flow took its count
from ``NUM_CORES``, 8 by default and no stage key, and runs 018 to 021 each changed it between
stages.

3. Changes
==========

- The Makefile runs every stage at 12 threads (``FLOW_THREADS``), whatever the machine has, and
  Yosys with ``YOSYS_MAX_THREADS=1``. Both are settings of every stage key, and ``NUM_CORES`` is
  not read.
- ``flow/synth.tcl`` writes the design after ABC and runs ``flow/synth_netlist.tcl`` in a fresh
  Yosys on it: the netlist's names, the unit reports, the flattening and the tie and buffer cells.
- ``flow/grt_repair.tcl`` repairs setup again, in up to two rounds and without buffer removal,
  where the hold steps leave it under the gate.
- ``flow/eco_repair.tcl`` (repair step) and ``flow/eco_vt.tcl`` read the flow's constraints once
  the extraction is in place. ``at_mean_arrival`` picks the register nearest the mean clock
  arrival from the timing at hand, and both stages read the constraints before any parasitics.
  On run 022's clock-stage database (earlier form, section 4) the pick without parasitics was
  ``u_port2.rsp_last``, and the client inputs' worst hold read -17.6 ps once placement parasitics
  were estimated; read again after the estimate, the pick was ``u_queue.entry_bank[68]`` and the
  same hold read -0.0 ps. Run 021's flavour stage read +3.6 ps of hold where sign-off read -0.7 ps
  at port 4's inputs (runs/021_clock_insertion.rst, section 8).
- ``flow/eco_vt.tcl`` opens with a hold step: each endpoint under 3 ps of hold has the cells of
  its shortest path tried in a slower flavour, slowest stage first, and a change is kept when the
  endpoint's hold rises, the worst hold does not fall and the setup shortfall does not grow. A
  hold miss left after it is reported and becomes the later steps' floor.

- ``flow/eco_vt.tcl`` (commit ``103983c``) reads the constraints again after its insertion and
  spread steps, which change the flavour of clock cells and so move the mean arrival, and runs its
  hold step again against the new pick. Each reading reports its picks' distance from each
  corner's mean, because sign-off times each corner in a session of its own and picks the
  register nearest that corner's mean, while the stage holds both corners and picks the one
  nearest both means.

The hold step was run once on the clock-stage database of an earlier form of run 022, on
placement parasitics, to check that it runs: it changed 110 input buffers of the read lanes from L
to R, and the worst hold, -17.0 ps, was on a path that it could not change. The stage of
``103983c`` was run once to its end on run 022's global-route database with placement parasitics
and its swap counts cut to three. The core_clk pick lay 0.25 ps after the mean at SS and 0.25 ps
before it at FF, and after two clock-gate changes of the insertion step it moved from
``u_port3.beat_data[57]`` to ``u_port3.beat_data[60]`` and the hold step ran again.

4. Run
======

Run 022 is ``make cts``, ``grt``, ``route``, ``eco``, ``eco-route``, ``eco-vt`` and ``final``, one
after another, in a clean clone at commit ``f97d1fe``, from an empty build folder, started at 20:36
UTC on 2026-12-28. Two earlier clones of the same session were stopped once the synthesis was
found not to repeat: one at 12 threads without the Yosys changes, one with ``YOSYS_MAX_THREADS=1``
alone.

The table gives run 022's figures at each stage it finished, beside run 020's, the layout of the
same RTL at 12 threads with the earlier synthesis (runs/020_rtl10_layout.rst, section 3).

============================================ ==================== ====================
Figure                                       Run 020              Run 022
============================================ ==================== ====================
Synthesis, chip area                         17,103.5 um2         17,103.5 um2
Utilization at floorplan (outline report)    52.5%                52.5%
Setup after placement, scan_en at 0          -7.0 ps              -6.7 ps
Setup / hold after the clock stage's repair  +0.5 / +8.6 ps       +0.2 / +9.6 ps
Setup after global routing, SS               -249.5 ps            -175.9 ps
Global routes                                1,313,627 um         1,304,886 um
Setup / hold after the global-route repair   +19.2 / +14.1 ps     +13.6 / +10.1 ps
============================================ ==================== ====================

The global-route repair's setup rounds took setup to +3.4 ps and then +20.1 ps. The hold repair
inserted 1,082 buffers at 1,022 endpoints, and setup ended at +13.6 ps, over the gate, so the
setup recovery rounds did not run. Sections 5 and 6 give the later stages.

A second clean clone of the same commit, started 50 minutes later, gave databases identical byte
for byte with run 022's through synthesis, floorplan, placement and the clock stage with its
repair (``4_2_repair.odb``). Its global routing was stopped unfinished, and no later stage was
compared.

5. Detailed routing
===================

Detailed routing ran at commit ``4d30c2d``, whose stage inputs are those of ``f97d1fe``, in the
same clone and build folder. The first attempt, started at 22:50 UTC, was stopped at the
repository's landing in its second pass, and the stage ran again from its start at 01:42 UTC on
2026-12-29. Its first pass read 32,011 violations as it completed, as the stopped attempt's had.
The passes then left
46,275, 7,449, 6,514, 237, 13 and 3 violations, then 1 or 2 until the last, and the stage ended
at 04:42 UTC with none:

.. code-block:: text

   [INFO DRT-0267] cpu time = 30:30:18, elapsed time = 02:46:27, memory = 34144.26 (MB), peak = 41191.61 (MB)
   Total wire length = 1065127 um.
   Total number of vias = 1445069.
   [INFO ANT-0002] Found 0 net violations.

On the ECO's extraction of the routed database setup read -38.2 ps at SS (TNS -0.80 ns), with
hold at +5.4 ps and four slew or capacitance violations at SS (run 020: -41.8 ps and +5.1 ps).

6. ECO repair
=============

The core_clk step read 360.8 ps of insertion on placement parasitics with the extraction's
differences added back (``u_wdata.u_wdb_lane0_2`` read clock), 64.9 ps of skew, and the
ungated registers from 317.0 to 360.8 ps. It took the root delay buffer ``delaybuf_150`` off
(30.9 ps) and moved seven loads one stage higher in 24 trials. With the 14 changed nets on their
global routes the insertion read 19.7 ps later than on the trials, and the skew over the 80 ps
target:

.. code-block:: text

   eco clock moved: core_clk insertion 342.5 ps (u_cfg.t_rfc\[0\]$_SDFF_PN1_/CLK), skew 63.9 ps over 14484 sinks, SS
   eco clock settled: core_clk insertion 362.2 ps (u_cfg.t_rfc\[0\]$_SDFF_PN1_/CLK), skew 85.1 ps over 14484 sinks, SS

Run 021's settled figure, 352.0 ps, read 340.9 ps once the ECO routing had routed every net
(runs/021_clock_insertion.rst, sections 3 and 6). Whether this one comes down as far is open
until the ECO routing ends.

The write-lane step then stopped at its first delay-buffer insertion:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_repair.tcl, 449 EST-0104

In run 021 the write-lane step inserted nothing, so the sequence had not run since the core_clk
step came into the same session. The step edits the tree through the database, and the nets
that it leaves waiting for new parasitics stay so. A full estimate with a new reading of the
extraction right before the insertion (``d15362f``) stopped the same way. From ``5a54eea`` the
core_clk step runs in a session of its own and writes ``5_4_eco_clock.odb``, which the
write-lane step reads in a fresh session, as the repair step reads the write-lane step's
database.

With ``5a54eea`` the ECO stage ran again from its extraction. The core_clk step gave the same
figures as above. The write-lane step then found 114 of lane 1's 161 pins under its 10 ps margin
on the hold side (5.4 to 10.0 ps) and none of lane 0's, inserted a delay buffer at each and
changed its flavour to SL, and left the
worst write-lane setup at +10.0 ps and output hold at +10.1 ps at SS:

.. code-block:: text

   eco repair lanes: 114 delay buffers inserted, 114 changed flavour
   eco repair lanes: worst write-lane setup 10.0 ps, output hold 10.1 ps, SS

The repair step read hold -9.5 ps with both corners, on constraints read again after the
extraction. Its slew step placed 25 buffers on four nets over 0.299 ns, and the resizer 19 more.
The setup step placed 28 buffers on seven nets of 44 to 60 loads, resized 93 cells and swapped
the pins of 48, and the hold step inserted 87 buffers. The stage ended at 06:43 UTC with 2,659
nets on estimates for the ECO routing:

.. code-block:: text

   eco repair repaired: 0 slew or capacitance violations at fast
   worst slack max 15.2
   tns max 0.0
   worst slack min 9.8

The ECO routing started at 06:43 UTC and was running when this record was written.

7. Open
=======

- The ECO routing, the flavour stage, the final stage, ``signoff run --record`` and the own
  checks of run 022.
- The core_clk insertion on the routed tree, 362.2 ps with 85.1 ps of skew on the ECO's
  estimates (section 6).
- Whether global routing, detailed routing and the ECO stages repeat from run to run.
- The setup recovery of the global-route repair did not run, and the flavour stage's two
  readings of the constraints have not yet run on a routed layout.
- The clock stage and the global-route repair read the constraints before their parasitic
  estimates, so their hold repair at the ports counts from a register picked without wire
  parasitics. Their results are judged again by the ECO stages on the extraction. A change there
  would change every later stage of run 022.
