.. ============================================================================
.. 008_second_routed_pass.rst : rtl6 routed with the scan-out gate and hold fix
.. ============================================================================

=============================================================
Run 008: second routed pass, scan-out gate and hold endpoints
=============================================================

1. Run
======

Variant ``r8``: the RTL of commit ``43cf86c`` (rtl6), the flow of commit ``4cc2a11`` (scan_out
gated with scan_en at each chain end, the reset pins' bound of 1611 ps, global-routing capacity
of 0.50 on M2, 0.35 on M3 and 0.20 above), the repair of commit ``c9d397d`` (``flow/hold_fix.tcl``)
and the write-lane launch sub-tree and launch-output buffers of the commit that carries this
record (``flow/forward.tcl``). Synthesis to placement ran as ``make final FLOW_VARIANT=r8
NUM_CORES=10``; that run stopped in the clock stage on a fault in the first version of the launch
sub-tree (a register that launches ``tx0_valid`` and ``tx1_valid`` at once, see section 3), and
the stages from the clock tree on were run with the Makefile's recipe lines typed out, at 10
threads, after the fault was mended. ``make check-floorplan`` and ``scripts/scan_shift.sh`` on the
placed database: all checks pass, ``SCAN SHIFT PASS 20 chains``, with the 20 AND gates at the chain
ends passed by the trace while scan_en is high.

2. Figures from the flow's logs
===============================

================================= ==================== ====================
Figure                            run 006 (rtl4)       run 008 (rtl6)
================================= ==================== ====================
Hold buffers from repair_timing   -                    11,752
Delay buffers from hold_fix.tcl   -                    1,539 in 4 rounds, 9 endpoints under 10 ps left
Global routing                    34 min, 0 overflow   12.6 min, 0 overflow, 1,226,272 um
Detailed routing, first pass      47,606 violations    39,740 violations
Detailed routing                  2 h 53 min, 12 thr.  2 h 26 min, 10 threads, 0 violations
Peak memory, detailed routing     41.2 GB              40.6 GB
================================= ==================== ====================

The lower M2 and M3 capacity for the global router took the first detailed-routing pass from
47,606 to 39,740 violations and the whole step from 2 h 53 min at 12 threads to 2 h 26 min at 10,
on a different netlist, so the two are not a controlled comparison. The run reached GDS
(``6_final.gds``) and SPEF. ``signoff run`` was not run on it in this session, nor
``scripts/targets.sh`` from its SPEF: setup, hold, the write-lane windows and the final netlist's
bench with the scan-out gate are not measured on it.

3. Write-lane launch sub-tree
=============================

On rtl6 each lane's launch registers hung on about 13 leaves of the core tree, and the pins spread
from -93.5 to +92.3 ps around their forwarded clocks at SS against a window of -50 to +25 ps
(run 007). ``flow/forward.tcl`` now moves the ungated launch registers of each lane to a sub-tree
of their own (one root buffer on the net above the leaf that clocks most of them, one leaf buffer
for each group of about 24 registers along the edge), hangs the forwarding gate on one of its
leaves, and puts any load of a launch register other than its pin behind a buffer. Tried on
rtl6's placed database (tree stage only, slow corner, placement parasitics, ``scripts/targets.sh``):

=========================== ================== ==================
Pins after their clock, SS  run 007 (rtl6)     sub-tree, outputs buffered
=========================== ================== ==================
tx0 latest, earliest        +92.3, -52.1       +84.1, -52.6
tx1 latest, earliest        +62.3, -93.5       +114.0, -54.5
least margin, pin           -                  -59.1 tx0_cmd_valid, -89.0 tx1_valid
=========================== ================== ==================

Apart from tx0_cmd_valid, tx0_valid and tx1_valid every data pin lies within about 5 ps of the
window. Synthesis merges the two lanes' valid registers (equal values) into one flop, which can
hang on one lane's sub-tree only; keeping them apart is planned in synthesis and not yet in the
flow. tx0_cmd_valid's register sits far from its pin's driver (20 fF and 135 ps on the flop's
output). A try that moved such registers next to their pin drivers before legalization made lane
0 worse (-150 ps) and was taken out again.

4. Synthesis with units flattened
=================================

Two syntheses of rtl6 mapped the cross-unit paths together by flattening units into the top
before mapping (variants fa: u_rdata, the ports, u_issue and u_queue; fb: all units but u_cfg),
then placed:

=========================== ============ ============ ============
Figure                      rtl6         fa           fb
=========================== ============ ============ ============
Cells at synthesis          110,760      110,725      107,643
Worst setup, pins aside     -111.7       -135.0       -133.2
Total negative (ns)         -35.0        -69.2        -62.4
=========================== ============ ============ ============

Both are worse at placement, so the units stay mapped one by one; the cross-unit paths need RTL
changes (a select on the late grant at the last gate of the port's registered condition, and the
issued command as registered one-hot vectors into the queue's next state), not yet made.

5. Reset pins' bound
====================

Commit ``4cc2a11`` raised the reset pins' maximum delay from 1000 to 1611 ps, since the bound
counts the clock's mean arrival (about 380 ps at SS) that the input delay refers to and left
about 120 ps on chip. ``signoff run --early`` on run 008's placed database fails its sdc check on
it (``set_max_delay: 1.611 (at most 1)``), so the bound is back at 1000 ps; run 008 was built
with 1611. The shift-mode setup miss on these pins (-45.4 ps in run 006) stays open; the bound
must instead leave the mean arrival out of the pins' input delay.
