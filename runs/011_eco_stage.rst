.. ============================================================================
.. 011_eco_stage.rst : the ECO stage on a routed database
.. ============================================================================

========================================
Run 011: ECO stage on the routed design
========================================

1. Runs
=======

* 011a, variant ``r8e``: ``flow/eco.tcl`` on run 008's router database (``5_2_route.odb``,
  rtl6), four threads, timed on sign-off's own SPEF of run 008 (an option of the first version of
  the script, taken out since). A first attempt stopped in legalization (section 3); the second
  reached detailed routing and was stopped there by the kernel's out-of-memory killer, beside
  run 009's detailed routing at ten threads (39 GB).
* 011c, variant ``eco9``: ``flow/eco.tcl`` of commit ``4b11fe8`` (own extraction) on run 009's
  router database (rtl7, section 4), eight threads, beside run 009's sign-off run; then killed
  in detailed routing by the out-of-memory killer (section 4).
* 011d, variant ``eco9``: the repair stage of the two-stage ECO (``flow/eco.tcl`` with
  ``flow/slew_split.tcl``, the commit that carries this section) on run 009's router database,
  four threads, beside run 012's early stages; it ends with the repaired database, as the stage
  now does (section 5).
* 011b, variant ``r8e``: the same database timed on the flow's own extraction with the
  platform's via resistance, through a SPEF, as ``flow/eco.tcl`` now does (a check script, not
  committed).

2. Parasitics
=============

The ECO needs the timing that sign-off will read. On run 008's routed database (011b):

========================================== =========== ========== ========== ===========
Parasitics                                 Setup (ps)  TNS (ns)   Hold (ps)  Slew pins SS
========================================== =========== ========== ========== ===========
``extract_parasitics`` alone               -54.5       -0.21      -33.8      -
extraction with via resistance, via SPEF   -251.2      -26.42     -9.1       67
sign-off, run 008                          -251.2      -26.42     -8.9       67
========================================== =========== ========== ========== ===========

``extract_parasitics`` writes its result into the database but does not annotate the timer; the
first row is the design without wire parasitics. Written to a SPEF and read back, with the cut
layers given the platform's via resistance (``flow/via_rc.tcl``), the flow reads sign-off's setup
and slew figures, and hold within 0.2 ps. The final report's extraction
(``flow/final_pre.tcl``) now counts the vias the same way, so ``6_final.spef`` and ``make
targets`` on it read the same parasitics. Runs up to 008 had no via resistance in
``6_final.spef``, so their own targets from it are optimistic by an amount not measured.

3. Repair on run 008 (011a)
===========================

============================== ============== ==============
Figure                         Before         After repair
============================== ============== ==============
Worst setup, SS (ps)           -251.2         -47.0
Total negative setup (ns)      -26.42         -0.31
Worst hold, SS and FF (ps)     -8.9           +10.0
Slew or capacitance violations 130            0
============================== ============== ==============

``repair_design`` (20% margins) inserted 70 buffers in 54 nets and resized 12 cells; setup repair
resized 1,682 cells (845 up, 837 to a faster threshold voltage) and swapped pins on 573, and
stopped at -47.0 ps on a clock gate's enable in port 3; hold repair inserted 370 buffers. The
figures after repair lack the wire parasitics of the new nets. Setup repair is limited to sizing
and pin swaps: with buffering, the resizer asked incremental global routing for routes of nets
that detailed routing held and stopped (RSZ-0074, "found route to 1 pins, expected 3").

The first attempt locked every cell placed before the ECO, resized ones too, so detailed placement
could not legalize 261 overlaps (DPL-0033). Now only cells whose master is unchanged are locked.
The second attempt legalized, marked 4,479 nets for routing again (1,300 cells resized or removed
among 124,144 locked), and was in detailed routing's pin access, which took 21 min 40 s at four
threads, when it was killed.

4. Repair on run 009 (011c)
===========================

============================== ============== ==============
Figure                         Before         After repair
============================== ============== ==============
Worst setup, SS (ps)           -126.0         +5.3
Total negative setup (ns)      -7.12          0
Worst hold, SS and FF (ps)     -9.7           +10.0
Slew or capacitance violations 115            60
============================== ============== ==============

``repair_design`` inserted 55 buffers in 55 nets and resized 4 cells; setup repair resized 261
cells (239 up, 22 to a faster threshold voltage) and swapped pins on 79; hold repair inserted 478
buffers; the hold fix found no endpoint left under 5 ps. The 60 slew violations after repair are
scan-enable pins in the queue (``wait_index_q``, ``waiting_q``, up to 353 ps against 320). They
were read before routing, with the nets that repair split still carrying the extracted
parasitics of the whole former net, so whether they remain is not known until the result is
extracted again. 217 cells were resized or removed among 124,133 locked, and 1,736 nets lost their
wires.

Detailed routing did not run incrementally in cost: it took pin access over the whole design
(17 min 18 s at eight threads), track assignment of all nets, and a first pass over every tile,
reaching 35 GB, as large as run 009's full detailed routing (40 GB at ten threads). Twelve
minutes into that pass, at 10% with no violation, the kernel killed it, with the sign-off run and
a CI rehearsal beside it on the 47 GB machine. The stage has therefore not yet finished on any
database: no ECO result has been routed, extracted or signed off. At the rate seen, the pass over
the tiles alone takes about an hour and needs the machine to itself.

5. Two stages, and the slew split (011d)
========================================

The ECO is now two stages: ``make eco`` repairs and writes ``5_4_eco_repaired.odb`` with the
changed nets' wires taken off and their guides in the database; ``make eco-route`` routes them
(``flow/eco_route.tcl``). A routing run that is stopped then starts again from the repaired
database, not from the repair, which took about 31 minutes here.

Before ``repair_design``, nets with 8 or more loads and a load pin over the slew limit on the
extracted parasitics get a buffer for each group of at most 16 loads (``flow/slew_split.tcl``).
On run 009's database that took three of scan_en's nets into the queue (74, 69 and 99 loads, 32,
25 and 24 pins over the limit) and put 24 buffers in; three small nets (3 to 5 loads) were left
to ``repair_design``.

============================== ============== ==============
Figure                         Before         After repair
============================== ============== ==============
Worst setup, SS (ps)           -126.0         +5.3
Total negative setup (ns)      -7.12          0
Worst hold, SS and FF (ps)     -9.7           +10.0
Slew or capacitance violations 115            0
============================== ============== ==============

``repair_design`` then inserted 53 buffers in 52 nets; setup and hold repair did as in run 011c
(261 cells resized, pins swapped on 79, 478 hold buffers), and 1,759 nets lost their wires. As in
section 4, the figures after repair are read before routing, with the changed nets on estimated
or stale parasitics; the routed result is not yet extracted.

