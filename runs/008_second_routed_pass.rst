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

6. Sign-off of run 008
======================

``signoff run signoff/ksch.toml -D variant=r8 --out build/signoff/full_r8`` from the checkout of
commit ``59e463c`` (the RTL of run 008 and the constraints with the reset pins' bound at 1000 ps;
run 008 itself was built with 1611 ps), 84 minutes: SIGNOFF FAIL, 21 checks pass. The bench on the
final netlist passes all 12 runs with the scan-out gate (gatesim and power fail only on their
pending rows, which no longer fail).

=============== ============================================================================
Check           Figure
=============== ============================================================================
gatesim, power  pass on the final netlist; power 150.47 mW from the workload run's activity
ir              drop 2.72% on VDD and 2.88% on VSS against 2.5%, at ``u_wdata.u_wdb_lane0_2``
rtl             fails: 2,611 of 14,029 registers' next states, 205 register-file inputs and
                ``tx1_valid`` are not matched to the RTL (section 7)
slack           setup -251.2 ps at SS in func, ``u_issue.command_valid`` into
                ``u_issue.loop_ready_q`` (410 endpoints); write-lane output setup -74.6 ps
                (the valid register that both lanes share, into ``tx1_valid``) and output hold
                -6.9 ps at SS (122 pins); hold -8.9 ps at FF (22 scan inputs); in shift, setup
                -84.7 ps (``core_rst_n`` into lane 1's core reset synchronizer) and hold
                -19.8 ps at FF (``rx1_data`` into the capture registers, 86 endpoints)
electrical      slew over 0.32 ns at 67 pins at SS (worst 0.391 ns, ``u_wdata`` cells);
                the 20 ``scan_out`` pins are driven by their AND gates with no buffer
clocks          clock-pin slew 153.7 ps at TT against 60 ps on 53 pins (lane 1's core reset
                synchronizer); port skew of that register 55.6 ps against 55.55 ps
others          pass: sdc, constrained, exceptions, drc, lvs, routing, equiv, crossings,
                coverage, mutants and the rest
=============== ============================================================================

Setup on run 008 is worse than on run 006 (-126.5 ps): run 008 repaired setup on placement
parasitics only and has no repair after global routing. The later commits address the worst
items: ``66d51b2`` (issued command as per-entry flags into the queue, and the late read-out
grant), the keep attribute on the lanes' valid registers, ``5b6adb2`` (reset pins' input delay
from the clock source) and ``3343dcf`` (a buffer at each ``scan_out`` pin).

7. The rtl check
================

The check compares the final netlist register by register with the RTL. On run 008 it matched
no partner for, among others, every port's ``line_allowed_q``, ``data_spare_q`` and
``column_issued_q``, and the read-data unit's ``busy0_q`` and ``busy1_q``, and found 105 register
next states that differ (``u_issue.held_read_q``, ``held_write_q`` and ``loop_ready_q``, bank
timers). The same check on the placed netlists, each against its own RTL (``--only rtl``, the
placed database in place of the final one): rtl4 (commit ``80354d6``) passes; rtl6 (commit
``43cf86c``) and rtl7 (commit ``66d51b2``) fail with the same pattern. Between rtl4 and rtl6
only ``ksch_port`` and ``ksch_rdata`` changed (the registered read-out condition and sequence
number, one-hot read-out arbitration). On run 008 equiv (final netlist against the synthesized
one) passes, and the bench passes on both netlists. The cause is not found; the item stays open.

8. Own targets from the SPEF
============================

``scripts/targets.sh`` on run 008's final database and SPEF (``build/targets_r8``), at the commit
that carries this section:

================================== ================ ================ ================
Target                             Limit            SS               FF
================================== ================ ================ ================
core_clk insertion, skew           350, 80 ps       450.2, 140.7     272.0, 90.5
rx_clk0 insertion, spread          150, 25 ps       158.7, 55.1      98.3, 39.4
rx_clk1 insertion, spread          150, 25 ps       180.3, 63.3      117.7, 50.3
tx0 window margin                  0 or more        -30.7            -4.4
tx1 window margin                  0 or more        -74.6            -43.7
Read-lane input hold               0 or more        23.5, 26.8       49.9, 38.3
Read-lane register-file write hold 0 or more        80.1, 92.2       7.3, 6.8
================================== ================ ================ ================

The read lanes' hold targets pass for the first time (run 006: -55.9 ps at FF). Lane 1's margin
comes from the register that launches both lanes' valid pins (section 3).

9. Note on the variant's files
==============================

After the sign-off run of section 6 and the targets of section 8, a ``make scan-shift
FLOW_VARIANT=r8`` (whose target depends on the placement stamp) found the flow's inputs changed
and re-ran synthesis to placement of variant r8 with the files of the day, until it was stopped
in the resizing step. Run 008's synthesized netlist and databases up to placement are therefore
no longer those of run 008; its databases from the clock stage on, its SPEF and GDS are unchanged.
A sign-off run of variant r8 would now compare those with a different synthesized netlist.
