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
setup recovery rounds did not run. Detailed routing started at 22:50 UTC and was still in its
first passes when this record was written (32,011 violations at the end of the first pass), so
run 022 has no routed database, no ECO stages, no final database and no sign-off yet.

A second clean clone of the same commit, started 50 minutes later, gave databases identical byte
for byte with run 022's through synthesis, floorplan, placement and the clock stage with its
repair (``4_2_repair.odb``). Its global routing had not ended when this record was written, and
no later stage was compared.

5. Open
=======

- Detailed routing, the ECO stages, the final stage, ``signoff run --record`` and the own checks
  of run 022.
- Whether global routing, detailed routing and the ECO stages repeat from run to run.
- The setup recovery of the global-route repair and the ECO repair's second reading of the
  constraints have not yet run on a layout; the flavour stage's hold step ran once on a clock-stage
  database only (section 3).

