.. ============================================================================
.. 005_first_full_pass.rst : clock trees and global routing of rtl4
.. ============================================================================

===================================================
Run 005: clock trees and global routing, first pass
===================================================

1. Run
======

``make final FLOW_VARIANT=rtl4 NUM_CORES=10`` on commit ``80354d6``, continuing from the placement
of run 004b. The clock stage, its repair and global routing completed. Detailed routing finished
its first iteration with 47,606 violations, 941,606 um of wire and 1,379,257 vias, and was in its
second iteration (34 GB in use) when the session had to stop, so no routed database, GDS,
extraction or sign-off verdict came from this run.

2. Clock stage
==============

The tree builder made a register tree for ``core_clk`` with 9,327 direct sinks and one below each
clock gate, and inserted 131 delay buffers to balance the gated branches against the free ones.
``flow/clock_post.tcl`` hung the 28 register-file clock pins on the nearest register leaves
(none on a balancing chain), read the constraints again against the built tree, and
``flow/forward.tcl`` aimed the forwarded clocks::

   forward: lane 0 setup slack at the pins 14.5 ps median, -70.8 to 36.1, after 24 delay buffers
   forward: lane 1 setup slack at the pins 15.7 ps median, -103.7 to 27.8, after 23 delay buffers
   forward: 1082 write-lane nets kept out of repair

Repair then took 28 minutes, inserted 11,330 hold buffers (4.4% of area) and ended at a worst
setup slack of -82.6 ps and a worst hold slack of -830.9 ps, the latter on ``tx1_data[39]``, a
write-lane pin whose nets are kept out of repair. The design has 121,240 standard cells after
the stage.

3. Clock targets
================

``make targets`` on the clock-stage database (``4_cts.odb``) with placement parasitics, one
corner per session, gives the estimates below. They are not sign-off figures.

============================= ============= ================ ================
Target                        Limit         SS               FF
============================= ============= ================ ================
core_clk insertion            350 ps        474.7            280.2
core_clk skew                 80 ps         129.4            82.5
rx_clk0 insertion, spread     150, 25 ps    213.7, 114.8     148.8, 93.1
rx_clk1 insertion, spread     150, 25 ps    173.0, 42.9      102.8, 30.6
tx0 pins after tx_clk0        -50 to +25 ps -632.9 to -409.8 -320.2 to -201.7
tx1 pins after tx_clk1        -50 to +25 ps -637.2 to -390.4 -321.5 to -152.1
rx0 hold, input and RDB write 0 ps          20.5, -8.4       61.2, -67.1
rx1 hold, input and RDB write 0 ps          17.0, 42.5       49.1, -12.0
SLVT share                    28%           8.17%
============================= ============= ================ ================

The write lanes are far outside their window: the data leave 400 to 640 ps before the forwarded
clock at SS. In the flow's session, with both corners loaded, the same pins showed a median setup
slack of 15 ps, so the slow view of the generated clock is also wrong there, not only the fast
one. The forwarded clocks must be aimed in a session that holds the slow corner alone, as a step
of its own between the tree and repair. The register-file write pins of the read lanes miss hold
by up to 67 ps at FF, and the lane trees spread by 31 to 115 ps against 25 ps, because the
lane registers lie over up to 60 um of the east edge and the gray and word counters sit beside
the macros. ``core_clk`` misses insertion and skew at SS.

4. Global routing
=================

Global routing on M2 to M7 ended with no overflow on any layer, 1,144,848 um of wire and
1,083,741 vias. Usage was 47% on M2, 53% on M3, 27% to 30% on M4 and M5, 21% on M6 and 13% on M7.
Repair after global routing is switched off for this pass (``SKIP_INCREMENTAL_REPAIR``).

5. Not run
==========

Detailed routing did not finish, so the GDS, the final netlist, extraction, the scan shift on the
final netlist, the per-lane report from extracted parasitics and ``signoff run`` in full have not
run. Sign-off's ``size`` check passed on the synthesized netlist of rtl4 (107,630 cells, within
1.5 times the planned count).
